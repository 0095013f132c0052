// -----------------------------------------------------------------------------
// mci_part_footprint_pixel.sv  Clamped 2x2 footprint of one pixel
// -----------------------------------------------------------------------------

module mci_part_footprint_pixel (
  input  logic [19:0]     position_x,
  input  logic [19:0]     position_y,
  input  logic [12:0]     x_max,
  input  logic [12:0]     y_max,
  output logic [7:0]      bank_mask,
  output logic [7:0][6:0] bank_word,
  output logic [3:0][2:0] texel_bank,
  output logic [1:0]      texel_half,
  output logic [3:0]      fraction_x,
  output logic [3:0]      fraction_y
);

  // ---------------------------------------------------------------------------
  // Texel coordinates and clamp
  // ---------------------------------------------------------------------------

  logic [15:0] column;
  logic [15:0] row;
  logic        column_below;
  logic        column_above;
  logic        column_at_edge;
  logic        row_below;
  logic        row_above;
  logic        row_at_edge;
  logic [5:0]  x0;
  logic [5:0]  x1;
  logic [4:0]  y0;
  logic [4:0]  y1;

  assign column     = position_x[19:4];
  assign row        = position_y[19:4];
  assign fraction_x = position_x[3:0];
  assign fraction_y = position_y[3:0];

  assign column_below   = column[15];
  assign column_above   = column[14:0] > {2'b00, x_max};
  assign column_at_edge = column[14:0] >= {2'b00, x_max};
  assign row_below      = row[15];
  assign row_above      = row[14:0] > {2'b00, y_max};
  assign row_at_edge    = row[14:0] >= {2'b00, y_max};

  // Only the window bits of each clamped coordinate are kept
  always_comb begin
    if (column_below) begin
      x0 = 6'd0;
      x1 = 6'd0;
    end else begin
      x0 = column_above ? x_max[5:0] : column[5:0];
      x1 = column_at_edge ? x_max[5:0] : column[5:0] + 6'd1;
    end

    if (row_below) begin
      y0 = 5'd0;
      y1 = 5'd0;
    end else begin
      y0 = row_above ? y_max[4:0] : row[4:0];
      y1 = row_at_edge ? y_max[4:0] : row[4:0] + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks and words, texels in the order (x0,y0) (x1,y0) (x0,y1) (x1,y1)
  // ---------------------------------------------------------------------------

  logic [3:0][6:0] texel_word;

  assign texel_bank[0] = {y0[0] ^ x0[3], x0[2:1]};
  assign texel_bank[1] = {y0[0] ^ x1[3], x1[2:1]};
  assign texel_bank[2] = {y1[0] ^ x0[3], x0[2:1]};
  assign texel_bank[3] = {y1[0] ^ x1[3], x1[2:1]};

  assign texel_word[0] = {x0[5:4], y0};
  assign texel_word[1] = {x1[5:4], y0};
  assign texel_word[2] = {x0[5:4], y1};
  assign texel_word[3] = {x1[5:4], y1};

  assign texel_half = {x1[0], x0[0]};

  // Two texels share a bank only when they share its word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_mask[b] = 1'b0;
      bank_word[b] = 7'd0;
      for (int t = 0; t < 4; t++) begin
        if (texel_bank[t] == 3'(b)) begin
          bank_mask[b] = 1'b1;
          bank_word[b] = bank_word[b] | texel_word[t];
        end
      end
    end
  end

endmodule
