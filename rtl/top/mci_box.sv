// -----------------------------------------------------------------------------
// mci_box.sv  Texel box of a point set, clamp and fit
// -----------------------------------------------------------------------------

module mci_box (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [12:0]        x_max,
  input  logic [12:0]        y_max,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [26:0] in_x,
  input  logic signed [26:0] in_y,

  output logic               out_valid,
  output logic [12:0]        out_x_lo,
  output logic [12:0]        out_x_hi,
  output logic [12:0]        out_y_lo,
  output logic [12:0]        out_y_hi,
  output logic               out_fit
);

  logic signed [26:0] min_x;
  logic signed [26:0] max_x;
  logic signed [26:0] min_y;
  logic signed [26:0] max_y;
  logic               complete;

  logic               clamp_valid;
  logic [12:0]        x_lo;
  logic [12:0]        x_hi;
  logic [12:0]        y_lo;
  logic [12:0]        y_hi;

  logic [8:0]         column_span;
  logic [12:0]        row_span;

  function automatic logic [12:0] clamp_texel(input logic signed [17:0] value, input logic [12:0] limit);
    if (value < 0) begin
      return 13'd0;
    end else if (value > $signed({5'd0, limit})) begin
      return limit;
    end else begin
      return value[12:0];
    end
  endfunction

  // Extremes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_first || in_x < min_x) begin
        min_x <= in_x;
      end
      if (in_first || in_x > max_x) begin
        max_x <= in_x;
      end
      if (in_first || in_y < min_y) begin
        min_y <= in_y;
      end
      if (in_first || in_y > max_y) begin
        max_y <= in_y;
      end
    end
  end

  // Texel range, clamped to the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    x_lo <= clamp_texel(18'(min_x >>> 10), x_max);
    x_hi <= clamp_texel(18'(max_x >>> 10) + 18'sd1, x_max);
    y_lo <= clamp_texel(18'(min_y >>> 10), y_max);
    y_hi <= clamp_texel(18'(max_y >>> 10) + 18'sd1, y_max);
  end

  // Fit in three line columns and 24 rows
  assign column_span = x_hi[12:4] - x_lo[12:4];
  assign row_span    = y_hi - y_lo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_x_lo <= x_lo;
    out_x_hi <= x_hi;
    out_y_lo <= y_lo;
    out_y_hi <= y_hi;
    out_fit  <= (column_span < 9'd3) && (row_span < 13'd24);
  end

endmodule
