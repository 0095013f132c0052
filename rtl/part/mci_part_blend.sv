// -----------------------------------------------------------------------------
// mci_part_blend.sv  Bilinear and temporal blend, result register
// -----------------------------------------------------------------------------

module mci_part_blend (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       texel_valid,
  input  logic [1:0][1:0][3:0][29:0] texel,
  input  logic [1:0][1:0][3:0]       texel_fraction_x,
  input  logic [1:0][1:0][3:0]       texel_fraction_y,
  input  logic [7:0]                 texel_weight,
  input  logic                       texel_last,
  output logic                       res_valid,
  output logic [63:0]                res_data,
  output logic                       res_last
);

  // ---------------------------------------------------------------------------
  // B0 horizontal blend
  // ---------------------------------------------------------------------------

  logic                           b0_clk;
  logic                           b0_valid;
  logic [1:0][1:0][2:0][1:0][13:0] b0_row;
  logic [1:0][1:0][3:0]           b0_fraction_y;
  logic [7:0]                     b0_weight;
  logic                           b0_last;

  mci_clock_gate u_gate_b0 (
    .clk     (clk),
    .enable  (texel_valid),
    .scan_en (scan_en),
    .gclk    (b0_clk)
  );

  always_ff @(posedge b0_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 3; c++) begin
          for (int y = 0; y < 2; y++) begin
            b0_row[p][r][c][y] <= 14'(texel[p][r][2 * y][10 * c +: 10]) * (14'd16 - 14'(texel_fraction_x[p][r]))
                                + 14'(texel[p][r][2 * y + 1][10 * c +: 10]) * texel_fraction_x[p][r];
          end
        end
      end
    end
    b0_fraction_y <= texel_fraction_y;
    b0_weight     <= texel_weight;
    b0_last       <= texel_last;
  end

  // ---------------------------------------------------------------------------
  // B1 vertical blend and rounding
  // ---------------------------------------------------------------------------

  logic                      b1_clk;
  logic                      b1_valid;
  logic [1:0][1:0][2:0][9:0] b1_bilinear;
  logic [7:0]                b1_weight;
  logic                      b1_last;

  mci_clock_gate u_gate_b1 (
    .clk     (clk),
    .enable  (b0_valid),
    .scan_en (scan_en),
    .gclk    (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 3; c++) begin
          b1_bilinear[p][r][c] <= 10'((18'(b0_row[p][r][c][0]) * (18'd16 - 18'(b0_fraction_y[p][r]))
                                     + 18'(b0_row[p][r][c][1]) * b0_fraction_y[p][r]
                                     + 18'd128) >> 8);
        end
      end
    end
    b1_weight <= b0_weight;
    b1_last   <= b0_last;
  end

  // ---------------------------------------------------------------------------
  // B2 temporal products
  // ---------------------------------------------------------------------------

  logic                 b2_clk;
  logic                 b2_valid;
  logic [1:0][2:0][17:0] b2_part_a;
  logic [1:0][2:0][17:0] b2_part_b;
  logic                 b2_last;

  mci_clock_gate u_gate_b2 (
    .clk     (clk),
    .enable  (b1_valid),
    .scan_en (scan_en),
    .gclk    (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 3; c++) begin
        b2_part_a[p][c] <= 18'(b1_bilinear[p][0][c]) * (18'd256 - 18'(b1_weight)) + 18'd128;
        b2_part_b[p][c] <= 18'(b1_bilinear[p][1][c]) * b1_weight;
      end
    end
    b2_last <= b1_last;
  end

  // ---------------------------------------------------------------------------
  // B3 result register
  // ---------------------------------------------------------------------------

  logic                  result_clk;
  logic [1:0][2:0][17:0] blended;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 3; c++) begin
        blended[p][c] = b2_part_a[p][c] + b2_part_b[p][c];
      end
    end
  end

  mci_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (b2_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int p = 0; p < 2; p++) begin
      res_data[32 * p +: 32] <= {2'b00, blended[p][2][17:8], blended[p][1][17:8], blended[p][0][17:8]};
    end
    res_last <= b2_last;
  end

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      b0_valid  <= 1'b0;
      b1_valid  <= 1'b0;
      b2_valid  <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      b0_valid  <= texel_valid;
      b1_valid  <= b0_valid;
      b2_valid  <= b1_valid;
      res_valid <= b2_valid;
    end
  end

endmodule
