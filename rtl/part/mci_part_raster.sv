// -----------------------------------------------------------------------------
// mci_part_raster.sv  Pair counter and affine pixel positions
// -----------------------------------------------------------------------------

module mci_part_raster (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       hold,
  input  logic                       head_ready,
  input  logic [419:0]               head_mesh,
  input  logic [41:0]                head_control,
  output logic                       take,
  output logic                       position_valid,
  output logic [1:0][1:0][1:0][19:0] position,
  output logic [12:0]                position_x_max,
  output logic [12:0]                position_y_max,
  output logic [7:0]                 position_weight,
  output logic                       position_last
);

  // ---------------------------------------------------------------------------
  // Running descriptor
  // ---------------------------------------------------------------------------

  logic         descriptor_clk;
  logic [419:0] current_mesh;
  logic [7:0]   current_weight;
  logic [3:0]   current_row_last;
  logic [12:0]  current_x_max;
  logic [12:0]  current_y_max;

  mci_clock_gate u_gate_descriptor (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    current_mesh     <= head_mesh;
    current_weight   <= head_control[7:0];
    current_row_last <= head_control[15:12];
    current_x_max    <= head_control[28:16];
    current_y_max    <= head_control[41:29];
  end

  // ---------------------------------------------------------------------------
  // R0 pair counter
  // ---------------------------------------------------------------------------

  logic       advance;
  logic       need_next;
  logic       pair_valid;
  logic [2:0] pair_k;
  logic [3:0] pair_v;
  logic [1:0] pair_upper;
  logic       pair_last;
  logic [2:0] next_k;
  logic [3:0] next_v;

  assign advance   = !hold;
  assign need_next = !pair_valid || pair_last;
  assign take      = advance && need_next && head_ready;

  always_comb begin
    if (need_next) begin
      next_k = 3'd0;
      next_v = head_control[11:8];
    end else if (pair_k == 3'd7) begin
      next_k = 3'd0;
      next_v = pair_v + 4'd1;
    end else begin
      next_k = pair_k + 3'd1;
      next_v = pair_v;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= !need_next || head_ready;
    end
  end

  // Pixel u of a row is in the upper triangle when u >= v
  always_ff @(posedge clk) begin
    if (advance) begin
      pair_k        <= next_k;
      pair_v        <= next_v;
      pair_upper[0] <= {next_k, 1'b0} >= next_v;
      pair_upper[1] <= {next_k, 1'b1} >= next_v;
      pair_last     <= !need_next && next_k == 3'd7 && next_v == current_row_last;
    end
  end

  // ---------------------------------------------------------------------------
  // R1a step select and carry-save sums
  // ---------------------------------------------------------------------------

  logic [1:0][1:0][1:0][25:0] partial_sum;
  logic [1:0][1:0][1:0][25:0] partial_carry;

  for (genvar p = 0; p < 2; p++) begin : gen_pixel
    for (genvar r = 0; r < 2; r++) begin : gen_ref
      for (genvar a = 0; a < 2; a++) begin : gen_axis
        localparam int FIELD = 210 * r;

        logic [24:0] base;
        logic [19:0] upper_step_u;
        logic [19:0] upper_step_v;
        logic [19:0] lower_step_u;
        logic [19:0] lower_step_v;

        assign base         = current_mesh[FIELD + 25 * a +: 25];
        assign upper_step_u = current_mesh[FIELD + 50 + 20 * a +: 20];
        assign upper_step_v = current_mesh[FIELD + 90 + 20 * a +: 20];
        assign lower_step_u = current_mesh[FIELD + 130 + 20 * a +: 20];
        assign lower_step_v = current_mesh[FIELD + 170 + 20 * a +: 20];

        mci_part_affine u_affine (
          .base   (base),
          .step_x (pair_upper[p] ? upper_step_u : lower_step_u),
          .step_y (pair_upper[p] ? upper_step_v : lower_step_v),
          .u      ({pair_k, 1'(p)}),
          .v      (pair_v),
          .sum    (partial_sum[p][r][a]),
          .carry  (partial_carry[p][r][a])
        );
      end
    end
  end

  logic                       stage_clk;
  logic                       r1a_valid;
  logic [1:0][1:0][1:0][25:0] r1a_sum;
  logic [1:0][1:0][1:0][25:0] r1a_carry;
  logic [12:0]                r1a_x_max;
  logic [12:0]                r1a_y_max;
  logic [7:0]                 r1a_weight;
  logic                       r1a_last;

  mci_clock_gate u_gate_stage (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      r1a_valid      <= 1'b0;
      position_valid <= 1'b0;
    end else if (advance) begin
      r1a_valid      <= pair_valid;
      position_valid <= r1a_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    r1a_sum    <= partial_sum;
    r1a_carry  <= partial_carry;
    r1a_x_max  <= current_x_max;
    r1a_y_max  <= current_y_max;
    r1a_weight <= current_weight;
    r1a_last   <= pair_last;
  end

  // ---------------------------------------------------------------------------
  // R1b carry-propagate, positions Q[25:6]
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        for (int a = 0; a < 2; a++) begin
          position[p][r][a] <= 20'((r1a_sum[p][r][a] + r1a_carry[p][r][a]) >> 6);
        end
      end
    end
    position_x_max  <= r1a_x_max;
    position_y_max  <= r1a_y_max;
    position_weight <= r1a_weight;
    position_last   <= r1a_last;
  end

endmodule
