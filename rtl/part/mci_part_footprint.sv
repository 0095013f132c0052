// -----------------------------------------------------------------------------
// mci_part_footprint.sv  A0 footprints with one-pair skid entry
// -----------------------------------------------------------------------------

module mci_part_footprint (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       position_valid,
  input  logic [1:0][1:0][1:0][19:0] position,
  input  logic [12:0]                position_x_max,
  input  logic [12:0]                position_y_max,
  input  logic [7:0]                 position_weight,
  input  logic                       position_last,
  input  logic                       pop,
  output logic                       hold,
  output logic                       main_valid,
  output logic [1:0][1:0][7:0]       main_mask,
  output logic [1:0][1:0][7:0][6:0]  main_word,
  output logic [1:0][1:0][3:0][2:0]  main_bank,
  output logic [1:0][1:0][1:0]       main_half,
  output logic [1:0][1:0][3:0]       main_fraction_x,
  output logic [1:0][1:0][3:0]       main_fraction_y,
  output logic [7:0]                 main_weight,
  output logic                       main_last
);

  // ---------------------------------------------------------------------------
  // Footprint of each pixel in each reference
  // ---------------------------------------------------------------------------

  localparam int FOOTPRINT_BITS = 86;
  localparam int PAIR_BITS      = 4 * FOOTPRINT_BITS + 9;

  logic [1:0][1:0][FOOTPRINT_BITS-1:0] incoming_footprint;
  logic [PAIR_BITS-1:0]                incoming;

  for (genvar p = 0; p < 2; p++) begin : gen_pixel
    for (genvar r = 0; r < 2; r++) begin : gen_ref
      logic [7:0]      bank_mask;
      logic [7:0][6:0] bank_word;
      logic [3:0][2:0] texel_bank;
      logic [1:0]      texel_half;
      logic [3:0]      fraction_x;
      logic [3:0]      fraction_y;

      mci_part_footprint_pixel u_pixel (
        .position_x (position[p][r][0]),
        .position_y (position[p][r][1]),
        .x_max      (position_x_max),
        .y_max      (position_y_max),
        .bank_mask  (bank_mask),
        .bank_word  (bank_word),
        .texel_bank (texel_bank),
        .texel_half (texel_half),
        .fraction_x (fraction_x),
        .fraction_y (fraction_y)
      );

      assign incoming_footprint[p][r] = {fraction_y, fraction_x, texel_half, texel_bank, bank_word, bank_mask};
    end
  end

  assign incoming = {position_last, position_weight, incoming_footprint};

  // ---------------------------------------------------------------------------
  // Main and skid entries
  // ---------------------------------------------------------------------------

  // The upstream stall is the registered skid state, so the late pop only
  // reaches the main entry and never the position stages.

  logic                 push;
  logic                 skid_valid;
  logic                 skid_clk;
  logic [PAIR_BITS-1:0] skid;
  logic [PAIR_BITS-1:0] main;

  assign hold = skid_valid;
  assign push = position_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (pop || !main_valid) begin
        main_valid <= skid_valid || push;
      end
      if (skid_valid) begin
        skid_valid <= !pop;
      end else begin
        skid_valid <= push && main_valid && !pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !main_valid) begin
      main <= skid_valid ? skid : incoming;
    end
  end

  mci_clock_gate u_gate_skid (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // ---------------------------------------------------------------------------
  // Field split
  // ---------------------------------------------------------------------------

  logic [1:0][1:0][FOOTPRINT_BITS-1:0] main_footprint;

  assign {main_last, main_weight, main_footprint} = main;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        {main_fraction_y[p][r], main_fraction_x[p][r], main_half[p][r], main_bank[p][r], main_word[p][r], main_mask[p][r]} = main_footprint[p][r];
      end
    end
  end

endmodule
