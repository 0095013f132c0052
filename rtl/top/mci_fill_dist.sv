// -----------------------------------------------------------------------------
// mci_fill_dist.sv  Fill beat capture, slot lists and broadcast
// -----------------------------------------------------------------------------

module mci_fill_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arst_n,
  input  logic             scan_en,

  input  logic             fill_rvalid,
  output logic             fill_rready,
  input  logic [511:0]     fill_rdata,
  input  logic [2:0]       fill_rid,
  input  logic [1:0]       fill_rresp,

  input  logic [7:0]       run_push,
  input  logic [7:0][8:0]  run_column,
  input  logic [7:0][12:0] run_row,
  input  logic [7:0][4:0]  run_length,
  output logic [7:0]       list_room,

  output logic [3:0]       part_fill_valid,
  output logic             part_fill_ref,
  output logic [6:0]       part_fill_slot,
  output logic [511:0]     part_fill_data,
  input  logic [3:0]       part_fill_credit,

  output logic             beat_taken,
  output logic             resp_error
);

  // ---------------------------------------------------------------------------
  // Pin capture
  // ---------------------------------------------------------------------------

  logic         capture_valid;
  logic [511:0] capture_data;
  logic [2:0]   capture_id;
  logic [1:0]   capture_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fill_rvalid & fill_rready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= fill_rdata;
    capture_id   <= fill_rid;
    capture_resp <= fill_rresp;
  end

  assign beat_taken = capture_valid;

  // A beat other than OKAY is still forwarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_error <= 1'b0;
    end else begin
      resp_error <= capture_valid && (capture_resp != 2'b00);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot lists, one per ARID
  // ---------------------------------------------------------------------------

  logic [11:0] list_head   [8];
  logic [2:0]  list_count  [8];
  logic [4:0]  list_offset [8];
  logic [6:0]  list_slot   [8];
  logic [7:0]  list_advance;

  for (genvar s = 0; s < 8; s++) begin : g_list
    logic list_pop;

    assign list_room[s] = (list_count[s] != 3'd4);

    assign list_pop     = list_advance[s] && (list_offset[s] == list_head[s][4:0]);
    assign list_slot[s] = {list_head[s][11:10], list_head[s][9:5] + list_offset[s]};

    mci_fifo #(
      .WIDTH (12),
      .DEPTH (4)
    ) u_list (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (run_push[s]),
      .push_data ({run_column[s][1:0], run_row[s][4:0], run_length[s]}),
      .pop       (list_pop),
      .head      (list_head[s]),
      .count     (list_count[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_offset[s] <= '0;
      end else if (list_pop) begin
        list_offset[s] <= '0;
      end else if (list_advance[s]) begin
        list_offset[s] <= list_offset[s] + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid entries behind fill_rready
  // ---------------------------------------------------------------------------

  localparam int ENTRIES = 2;
  localparam int COUNT   = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0][2:0]         entry_id;
  logic [ENTRIES-1:0][511:0]       entry_data;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              entry_free;
  logic [ENTRIES-1:0]              entry_ready;
  logic [ENTRIES-1:0]              entry_pick;
  logic [COUNT-1:0]                entry_count;
  logic [COUNT-1:0]                entry_count_next;

  logic         capture_forward;
  logic         capture_parked;
  logic         head_valid;
  logic [2:0]   head_id;
  logic [511:0] head_data;
  logic         forward;

  logic [2:0]   credit [4];
  logic [3:0]   credit_return;
  logic [3:0]   credit_available;

  // Lowest free entry, which takes every captured beat
  always_comb begin
    entry_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_free    = '0;
        entry_free[e] = 1'b1;
      end
    end
  end

  // The oldest waiting beat whose partition holds a credit goes first, so a
  // beat without credit waits in its entry while beats of other partitions
  // pass it. Beats of one partition keep their order, and with it each ARID's.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_ready[e] = entry_valid[e] && credit_available[entry_id[e][2:1]];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_pick[e] = entry_ready[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && entry_ready[j] && older[j][e]) begin
          entry_pick[e] = 1'b0;
        end
      end
    end
  end

  assign capture_forward = capture_valid && !(|entry_ready) && credit_available[capture_id[2:1]];
  assign capture_parked  = capture_valid && !capture_forward;

  // Each entry looks up its slot beside the pick, which keeps the list
  // multiplexer off the credit path
  logic [6:0] head_slot;

  always_comb begin
    head_id   = capture_forward ? capture_id : 3'd0;
    head_slot = capture_forward ? list_slot[capture_id] : 7'd0;
    head_data = capture_forward ? capture_data : 512'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_id   = head_id   | ({3{entry_pick[e]}}   & entry_id[e]);
      head_slot = head_slot | ({7{entry_pick[e]}}   & list_slot[entry_id[e]]);
      head_data = head_data | ({512{entry_pick[e]}} & entry_data[e]);
    end
  end

  assign head_valid = capture_forward || (|entry_pick);
  assign forward    = head_valid;

  for (genvar s = 0; s < 8; s++) begin : g_advance
    assign list_advance[s] = forward && (head_id == s[2:0]);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clock;
    logic [511:0] stored_data;
    logic [2:0]   stored_id;

    mci_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture_valid && entry_free[e]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= capture_data;
      stored_id   <= capture_id;
    end

    assign entry_data[e] = stored_data;
    assign entry_id[e]   = stored_id;
  end

  // Entry i is older than entry j when older[i][j] is set
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (capture_parked && entry_free[e]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != e) begin
            older[e][j] <= 1'b0;
            older[j][e] <= 1'b1;
          end
        end
      end
    end
  end

  assign entry_count_next = entry_count - COUNT'(|entry_pick) + COUNT'(capture_parked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_pick) | (entry_free & {ENTRIES{capture_parked}});
      entry_count <= entry_count_next;
    end
  end

  // Ready stays high only while the entries can take every beat in flight
  logic rready_d;

  assign rready_d = rst_n && (fill_rvalid && fill_rready ? entry_count_next <= COUNT'(ENTRIES - 2)
                                                          : entry_count_next <= COUNT'(ENTRIES - 1));

  mci_hs_flop u_rready_flop (
    .clk     (clk),
    .arst_n  (arst_n),
    .scan_en (scan_en),
    .scan_in (1'b0),
    .d       (rready_d),
    .q       (fill_rready)
  );

  // ---------------------------------------------------------------------------
  // Fill credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= part_fill_credit;
    end
  end

  // A returning credit is spent in the cycle it arrives, which takes a cycle
  // off the loop through the partition's six-beat queue.
  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic spend;

    assign spend               = forward && (head_id[2:1] == p[1:0]);
    assign credit_available[p] = (credit[p] != 3'd0) || credit_return[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= 3'd6;
      end else if (spend && !credit_return[p]) begin
        credit[p] <= credit[p] - 3'd1;
      end else if (credit_return[p] && !spend) begin
        credit[p] <= credit[p] + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast stages
  // ---------------------------------------------------------------------------

  logic [3:0]   middle_valid;
  logic         middle_ref;
  logic [6:0]   middle_slot;
  logic [511:0] middle_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid    <= '0;
      part_fill_valid <= '0;
    end else begin
      middle_valid    <= forward ? (4'b0001 << head_id[2:1]) : 4'b0000;
      part_fill_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_ref     <= head_id[0];
    middle_slot    <= head_slot;
    middle_data    <= head_data;
    part_fill_ref  <= middle_ref;
    part_fill_slot <= middle_slot;
    part_fill_data <= middle_data;
  end

endmodule
