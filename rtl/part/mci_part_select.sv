// -----------------------------------------------------------------------------
// mci_part_select.sv  M1 texel select from the bank outputs
// -----------------------------------------------------------------------------

module mci_part_select (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [1:0][7:0][63:0]      bank_data,
  input  logic                       read_first,
  input  logic                       read_replay,
  input  logic                       read_complete,
  input  logic [1:0][7:0]            read_deferred,
  input  logic [1:0][1:0][3:0][2:0]  read_bank,
  input  logic [1:0][1:0][1:0]       read_half,
  input  logic [1:0][1:0][3:0]       read_fraction_x,
  input  logic [1:0][1:0][3:0]       read_fraction_y,
  input  logic [7:0]                 read_weight,
  input  logic                       read_last,
  output logic                       texel_valid,
  output logic [1:0][1:0][3:0][29:0] texel,
  output logic [1:0][1:0][3:0]       texel_fraction_x,
  output logic [1:0][1:0][3:0]       texel_fraction_y,
  output logic [7:0]                 texel_weight,
  output logic                       texel_last
);

  // ---------------------------------------------------------------------------
  // M0 tags, alongside the SRAM read
  // ---------------------------------------------------------------------------

  logic                      m0_first;
  logic                      m0_replay;
  logic                      m0_complete;
  logic [1:0][7:0]           m0_deferred;
  logic [1:0][1:0][3:0][2:0] m0_bank;
  logic [1:0][1:0][1:0]      m0_half;
  logic [1:0][1:0][3:0]      m0_fraction_x;
  logic [1:0][1:0][3:0]      m0_fraction_y;
  logic [7:0]                m0_weight;
  logic                      m0_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      m0_first    <= 1'b0;
      m0_replay   <= 1'b0;
      m0_complete <= 1'b0;
    end else begin
      m0_first    <= read_first;
      m0_replay   <= read_replay;
      m0_complete <= read_complete;
    end
  end

  always_ff @(posedge clk) begin
    m0_deferred   <= read_deferred;
    m0_bank       <= read_bank;
    m0_half       <= read_half;
    m0_fraction_x <= read_fraction_x;
    m0_fraction_y <= read_fraction_y;
    m0_weight     <= read_weight;
    m0_last       <= read_last;
  end

  // ---------------------------------------------------------------------------
  // Texel multiplexers
  // ---------------------------------------------------------------------------

  logic [1:0][1:0][3:0][29:0] selected;
  logic [1:0][3:0]            right_load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        for (int t = 0; t < 4; t++) begin
          selected[p][r][t] = bank_data[r][m0_bank[p][r][t]][32 * m0_half[p][r][t % 2] +: 30];
        end
      end
    end
  end

  // A right-pixel texel on a deferred bank arrives in the replay cycle
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int t = 0; t < 4; t++) begin
        if (m0_deferred[r][m0_bank[1][r][t]]) begin
          right_load[r][t] = m0_replay;
        end else begin
          right_load[r][t] = m0_first;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // M1 registers
  // ---------------------------------------------------------------------------

  logic left_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      texel_valid <= 1'b0;
    end else begin
      texel_valid <= m0_complete;
    end
  end

  mci_clock_gate u_gate_left (
    .clk     (clk),
    .enable  (m0_first),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  logic [1:0][3:0][29:0] left_texel;

  always_ff @(posedge left_clk) begin
    left_texel       <= selected[0];
    texel_fraction_x <= m0_fraction_x;
    texel_fraction_y <= m0_fraction_y;
    texel_weight     <= m0_weight;
    texel_last       <= m0_last;
  end

  assign texel[0] = left_texel;

  for (genvar r = 0; r < 2; r++) begin : gen_right_ref
    for (genvar t = 0; t < 4; t++) begin : gen_right_texel
      logic right_clk;

      mci_clock_gate u_gate_right (
        .clk     (clk),
        .enable  (right_load[r][t]),
        .scan_en (scan_en),
        .gclk    (right_clk)
      );

      logic [29:0] held;

      always_ff @(posedge right_clk) begin
        held <= selected[1][r][t];
      end

      assign texel[1][r][t] = held;
    end
  end

endmodule
