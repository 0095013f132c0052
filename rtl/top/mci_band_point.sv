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
  input  logic [3:0]         scale_a,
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

  logic               input_valid;
  logic               input_first;
  logic               input_last;
  logic signed [20:0] input_origin_x;
  logic signed [20:0] input_origin_y;
  logic [3:0]         input_scale_a;
  logic signed [19:0] input_offset_a_x;
  logic signed [19:0] input_offset_a_y;
  logic [3:0]         input_scale_b;
  logic signed [19:0] input_offset_b_x;
  logic signed [19:0] input_offset_b_y;

  logic               stage_valid;
  logic               stage_first;
  logic               stage_last;
  logic signed [20:0] stage_origin_x;
  logic signed [20:0] stage_origin_y;
  logic signed [24:0] product_a_x;
  logic signed [24:0] product_a_y;
  logic signed [24:0] product_b_x;
  logic signed [24:0] product_b_y;

  // Operands
  // These are registered ahead of the products because the selects in setup
  // decode the sequencer state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_first      <= in_first;
    input_last       <= in_last;
    input_origin_x   <= origin_x;
    input_origin_y   <= origin_y;
    input_scale_a    <= scale_a;
    input_offset_a_x <= offset_a_x;
    input_offset_a_y <= offset_a_y;
    input_scale_b    <= scale_b;
    input_offset_b_x <= offset_b_x;
    input_offset_b_y <= offset_b_y;
  end

  // Products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_first    <= input_first;
    stage_last     <= input_last;
    stage_origin_x <= input_origin_x;
    stage_origin_y <= input_origin_y;
    product_a_x    <= input_offset_a_x * $signed({1'b0, input_scale_a});
    product_a_y    <= input_offset_a_y * $signed({1'b0, input_scale_a});
    product_b_x    <= input_offset_b_x * $signed({1'b0, input_scale_b});
    product_b_y    <= input_offset_b_y * $signed({1'b0, input_scale_b});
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
