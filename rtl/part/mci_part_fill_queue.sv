// -----------------------------------------------------------------------------
// mci_part_fill_queue.sv  Six-beat fill queue and written counts
// -----------------------------------------------------------------------------

module mci_part_fill_queue #(
  parameter int ENTRIES = 6,
  parameter int INDEX   = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          fill_valid,
  input  logic                          fill_ref,
  input  logic [6:0]                    fill_slot,
  input  logic [511:0]                  fill_data,
  input  logic [1:0][7:0]               write_grant,
  output logic [1:0][7:0]               write_pending,
  output logic [1:0][7:0][INDEX-1:0]    write_entry,
  output logic [1:0][7:0][6:0]          write_slot,
  output logic [ENTRIES-1:0][7:0][63:0] entry_word,
  output logic                          force_write,
  output logic [15:0]                   written_a,
  output logic [15:0]                   written_b,
  output logic                          fill_credit
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_ref;
  logic [ENTRIES-1:0][6:0]         entry_slot;
  logic [ENTRIES-1:0][7:0]         entry_pending;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              load;
  logic [ENTRIES-1:0]              done;
  logic [ENTRIES-1:0][7:0]         word_written;
  logic [511:0]         bank_order;

  // Lowest free entry
  always_comb begin
    load = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        load    = '0;
        load[e] = fill_valid;
      end
    end
  end

  // Word m of a beat goes to bank {y[0] ^ m[2], m[1:0]}, so odd rows swap halves
  assign bank_order = fill_slot[0] ? {fill_data[255:0], fill_data[511:256]} : fill_data;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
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
      entry_valid <= '0;
    end else begin
      entry_valid <= load | (entry_valid & ~done);
    end
  end

  // Entry i is older than entry j when older[i][j] is set
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (load[e]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != e) begin
            older[e][j] <= 1'b0;
            older[j][e] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest pending word for each bank
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0][1:0][7:0] hit;
  logic [ENTRIES-1:0][1:0][7:0] pick;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 8; b++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          hit[e][r][b] = entry_valid[e] && entry_ref[e] == 1'(r) && entry_pending[e][b];
        end
        write_pending[r][b] = 1'b0;
        write_entry[r][b]   = '0;
        write_slot[r][b]    = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          pick[e][r][b] = hit[e][r][b];
          for (int j = 0; j < ENTRIES; j++) begin
            if (j != e && hit[j][r][b] && older[j][e]) begin
              pick[e][r][b] = 1'b0;
            end
          end
          write_pending[r][b] = write_pending[r][b] | hit[e][r][b];
          write_entry[r][b]   = write_entry[r][b] | ({INDEX{pick[e][r][b]}} & INDEX'(e));
          write_slot[r][b]    = write_slot[r][b]  | ({7{pick[e][r][b]}} & entry_slot[e]);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < 8; b++) begin
        word_written[e][b] = write_grant[entry_ref[e]][b] && pick[e][entry_ref[e]][b];
      end
    end
  end

  // Reads stop for one cycle while every entry waits, which flushes the oldest
  assign force_write = &entry_valid;

  // ---------------------------------------------------------------------------
  // Written counts and credits
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] done_a;
  logic [ENTRIES-1:0] done_b;
  logic [3:0]         done_a_count;
  logic [3:0]         done_b_count;
  logic [4:0]         owed;
  logic [4:0]         backlog;
  logic       sent_ahead;
  logic       send;

  // Finished beats are registered before they are counted, because the age
  // pick and the bank grants leave no room for the adds. The written counts
  // trail by a cycle, which only delays a descriptor start.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_a <= '0;
      done_b <= '0;
    end else begin
      done_a <= done & ~entry_ref;
      done_b <= done & entry_ref;
    end
  end

  always_comb begin
    done_a_count = 4'd0;
    done_b_count = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      done_a_count = done_a_count + 4'(done_a[e]);
      done_b_count = done_b_count + 4'(done_b[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_a <= 16'd0;
      written_b <= 16'd0;
    end else begin
      written_a <= written_a + 16'(done_a_count);
      written_b <= written_b + 16'(done_b_count);
    end
  end

  // A credit leaves in the cycle after its beat finishes. One sent ahead of
  // the registered count is taken off again when the count arrives.
  assign backlog = owed + 5'(done_a_count) + 5'(done_b_count) - 5'(sent_ahead);
  assign send    = (backlog != 5'd0) || (|done);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed        <= 5'd0;
      sent_ahead  <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      owed        <= backlog - 5'(backlog != 5'd0);
      sent_ahead  <= (backlog == 5'd0) && (|done);
      fill_credit <= send;
    end
  end

endmodule
