// -----------------------------------------------------------------------------
// mci_band_point.sv  Pixel position from corner offsets
// -----------------------------------------------------------------------------

module mci_band_point (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [20:0] origin_x,
  input  logic signed [20:0] origin_y,
  input  logic [4:0]         scale_a,
  input  logic signed [19:0] offset_a_x,
  input  logic signed [19:0] offset_a_y,
  input  logic [3:0]         scale_b,
  input  logic signed [19:0] offset_b_x,
  input  logic signed [19:0] offset_b_y,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic signed [26:0] out_x,
  output logic signed [26:0] out_y
);

  logic               stage_valid;
  logic               stage_first;
  logic               stage_last;
  logic signed [20:0] stage_origin_x;
  logic signed [20:0] stage_origin_y;
  logic signed [25:0] product_a_x;
  logic signed [25:0] product_a_y;
  logic signed [24:0] product_b_x;
  logic signed [24:0] product_b_y;

  // Products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_first    <= in_first;
    stage_last     <= in_last;
    stage_origin_x <= origin_x;
    stage_origin_y <= origin_y;
    product_a_x    <= offset_a_x * $signed({1'b0, scale_a});
    product_a_y    <= offset_a_y * $signed({1'b0, scale_a});
    product_b_x    <= offset_b_x * $signed({1'b0, scale_b});
    product_b_y    <= offset_b_y * $signed({1'b0, scale_b});
  end

  // Sum, in 1/1024 pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= stage_first;
    out_last  <= stage_last;
    out_x     <= (27'(stage_origin_x) <<< 4) + 27'(product_a_x) + 27'(product_b_x);
    out_y     <= (27'(stage_origin_y) <<< 4) + 27'(product_a_y) + 27'(product_b_y);
  end

endmodule
