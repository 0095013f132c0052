// -----------------------------------------------------------------------------
// mci_part_fill_queue.sv  Two-beat fill queue and written counts
// -----------------------------------------------------------------------------

module mci_part_fill_queue (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 fill_valid,
  input  logic                 fill_ref,
  input  logic [6:0]           fill_slot,
  input  logic [511:0]         fill_data,
  input  logic [1:0][7:0]      write_grant,
  output logic [1:0][7:0]      write_pending,
  output logic [1:0][7:0]      write_entry,
  output logic [1:0][7:0][6:0] write_slot,
  output logic [1:0][7:0][63:0] entry_word,
  output logic                 force_write,
  output logic [15:0]          written_a,
  output logic [15:0]          written_b,
  output logic                 fill_credit
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [1:0]           entry_valid;
  logic [1:0]           entry_ref;
  logic [1:0][6:0]      entry_slot;
  logic [1:0][7:0]      entry_pending;
  logic                 older;
  logic [1:0]           load;
  logic [1:0]           done;
  logic [1:0][7:0]      word_written;
  logic [511:0]         bank_order;

  assign load[0] = fill_valid && !entry_valid[0];
  assign load[1] = fill_valid && entry_valid[0];

  // Word m of a beat goes to bank {y[0] ^ m[2], m[1:0]}, so odd rows swap halves
  assign bank_order = fill_slot[0] ? {fill_data[255:0], fill_data[511:256]} : fill_data;

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic entry_clk;

    mci_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic         stored_ref;
    logic [6:0]   stored_slot;
    logic [511:0] stored_word;

    always_ff @(posedge entry_clk) begin
      stored_ref  <= fill_ref;
      stored_slot <= fill_slot;
      stored_word <= bank_order;
    end

    assign entry_ref[e]  = stored_ref;
    assign entry_slot[e] = stored_slot;
    assign entry_word[e] = stored_word;

    always_ff @(posedge clk) begin
      if (load[e]) begin
        entry_pending[e] <= 8'hff;
      end else begin
        entry_pending[e] <= entry_pending[e] & ~word_written[e];
      end
    end

    assign done[e] = entry_valid[e] && (entry_pending[e] & ~word_written[e]) == 8'h00;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid <= load | (entry_valid & ~done);
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      older <= entry_valid[1] && !done[1];
    end else if (load[1]) begin
      older <= !(entry_valid[0] && !done[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest pending word for each bank
  // ---------------------------------------------------------------------------

  logic [1:0][1:0][7:0] hit;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 8; b++) begin
        hit[0][r][b]        = entry_valid[0] && entry_ref[0] == 1'(r) && entry_pending[0][b];
        hit[1][r][b]        = entry_valid[1] && entry_ref[1] == 1'(r) && entry_pending[1][b];
        write_pending[r][b] = hit[0][r][b] || hit[1][r][b];
        write_entry[r][b]   = hit[1][r][b] && (!hit[0][r][b] || older);
        write_slot[r][b]    = write_entry[r][b] ? entry_slot[1] : entry_slot[0];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int b = 0; b < 8; b++) begin
        word_written[e][b] = write_grant[entry_ref[e]][b] && write_entry[entry_ref[e]][b] == 1'(e);
      end
    end
  end

  // Reads stop for one cycle while both entries wait, which flushes the older
  assign force_write = entry_valid[0] && entry_valid[1];

  // ---------------------------------------------------------------------------
  // Written counts and credits
  // ---------------------------------------------------------------------------

  logic [1:0] done_a;
  logic [1:0] done_b;
  logic [1:0] credits_owed;
  logic [2:0] credits_due;

  assign done_a = done & ~entry_ref;
  assign done_b = done & entry_ref;

  always_ff @(posedge clk) begin
    if (reset) begin
      written_a <= 16'd0;
      written_b <= 16'd0;
    end else begin
      written_a <= written_a + 16'(done_a[0]) + 16'(done_a[1]);
      written_b <= written_b + 16'(done_b[0]) + 16'(done_b[1]);
    end
  end

  assign credits_due = 3'(credits_owed) + 3'(done[0]) + 3'(done[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 2'd0;
      fill_credit  <= 1'b0;
    end else begin
      fill_credit  <= credits_due != 3'd0;
      credits_owed <= 2'(credits_due - 3'(credits_due != 3'd0));
    end
  end

endmodule
