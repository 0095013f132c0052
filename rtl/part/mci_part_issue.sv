// -----------------------------------------------------------------------------
// mci_part_issue.sv  A1 conflict check and bank requests
// -----------------------------------------------------------------------------

module mci_part_issue #(
  parameter int FILL_ENTRIES = 6,
  parameter int FILL_INDEX   = $clog2(FILL_ENTRIES)
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            main_valid,
  input  logic [1:0][1:0][7:0]            main_mask,
  input  logic [1:0][1:0][7:0][6:0]       main_word,
  input  logic [1:0][1:0][3:0][2:0]       main_bank,
  input  logic [1:0][1:0][1:0]            main_half,
  input  logic [1:0][1:0][3:0]            main_fraction_x,
  input  logic [1:0][1:0][3:0]            main_fraction_y,
  input  logic [7:0]                      main_weight,
  input  logic                            main_last,
  input  logic                            result_credit,
  input  logic                            force_write,
  input  logic [1:0][7:0]                 write_pending,
  input  logic [1:0][7:0][FILL_INDEX-1:0] write_entry,
  input  logic [1:0][7:0][6:0]            write_slot,
  output logic                            pop,
  output logic [1:0][7:0]                 write_grant,
  output logic [1:0][7:0]                 bank_enable,
  output logic [1:0][7:0]                 bank_write,
  output logic [1:0][7:0][6:0]            bank_address,
  output logic [1:0][7:0][FILL_INDEX-1:0] bank_entry,
  output logic                            read_first,
  output logic                            read_replay,
  output logic                            read_complete,
  output logic [1:0][7:0]                 read_deferred,
  output logic [1:0][1:0][3:0][2:0]       read_bank,
  output logic [1:0][1:0][1:0]            read_half,
  output logic [1:0][1:0][3:0]            read_fraction_x,
  output logic [1:0][1:0][3:0]            read_fraction_y,
  output logic [7:0]                      read_weight,
  output logic                            read_last
);

  // ---------------------------------------------------------------------------
  // Result credits
  // ---------------------------------------------------------------------------

  logic [4:0] credits;
  logic       issue_first;
  logic       issue_replay;
  logic       replay_pending;

  // Neither a forced fill cycle nor a missing credit depends on the pair,
  // so both issue terms come from flops.
  assign issue_first  = main_valid && !replay_pending && !force_write && credits != 5'd0;
  assign issue_replay = replay_pending && !force_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'd24;
    end else begin
      credits <= credits - 5'(issue_first) + 5'(result_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Conflict between the two pixels
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] conflict;
  logic            any_conflict;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 8; b++) begin
        conflict[r][b] = main_mask[0][r][b] && main_mask[1][r][b] && main_word[0][r][b] != main_word[1][r][b];
      end
    end
  end

  assign any_conflict = |conflict;
  assign pop          = (issue_first && !any_conflict) || issue_replay;

  logic [1:0][7:0] replay_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_pending <= 1'b0;
    end else if (issue_first) begin
      replay_pending <= any_conflict;
    end else if (issue_replay) begin
      replay_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_first) begin
      replay_mask <= conflict;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank requests and fill writes
  // ---------------------------------------------------------------------------

  // A queued fill word goes only to a bank with no read in the cycle
  logic [1:0][7:0]      read;
  logic [1:0][7:0][6:0] read_address;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 8; b++) begin
        read[r][b] = (issue_first && (main_mask[0][r][b] || main_mask[1][r][b])) || (issue_replay && replay_mask[r][b]);
        read_address[r][b] = (replay_pending || !main_mask[0][r][b]) ? main_word[1][r][b] : main_word[0][r][b];
        write_grant[r][b] = write_pending[r][b] && !read[r][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= read | write_grant;
      bank_write  <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 8; b++) begin
        bank_address[r][b] <= read[r][b] ? read_address[r][b] : write_slot[r][b];
      end
    end
    bank_entry <= write_entry;
  end

  // ---------------------------------------------------------------------------
  // Pair tags for the texel select
  // ---------------------------------------------------------------------------

  logic tag_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_first    <= 1'b0;
      read_replay   <= 1'b0;
      read_complete <= 1'b0;
    end else begin
      read_first    <= issue_first;
      read_replay   <= issue_replay;
      read_complete <= pop;
    end
  end

  assign read_deferred = replay_mask;

  mci_clock_gate u_gate_tag (
    .clk     (clk),
    .enable  (issue_first),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    read_bank       <= main_bank;
    read_half       <= main_half;
    read_fraction_x <= main_fraction_x;
    read_fraction_y <= main_fraction_y;
    read_weight     <= main_weight;
    read_last       <= main_last;
  end

endmodule
