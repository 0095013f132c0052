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

  logic [511:0] skid_data [2];
  logic [2:0]   skid_id   [2];
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;

  logic         head_from_skid;
  logic         head_valid;
  logic [2:0]   head_id;
  logic [511:0] head_data;
  logic         forward;
  logic         capture_parked;

  logic [2:0]   credit [4];
  logic [3:0]   credit_return;
  logic [3:0]   credit_available;

  assign head_from_skid = (skid_count != 2'd0);
  assign head_valid     = head_from_skid || capture_valid;
  assign head_id        = head_from_skid ? skid_id[skid_read_ptr] : capture_id;
  assign head_data      = head_from_skid ? skid_data[skid_read_ptr] : capture_data;
  assign forward        = head_valid && credit_available[head_id[2:1]];
  assign capture_parked = capture_valid && !(forward && !head_from_skid);

  for (genvar s = 0; s < 8; s++) begin : g_advance
    assign list_advance[s] = forward && (head_id == s[2:0]);
  end

  // Every valid beat is copied into the free entry, also one that is
  // forwarded at once. A full skid never has a beat in capture.
  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_clock;
    logic [511:0] entry_data;
    logic [2:0]   entry_id;

    mci_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture_valid && (skid_write_ptr == e[0])),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= capture_data;
      entry_id   <= capture_id;
    end

    assign skid_data[e] = entry_data;
    assign skid_id[e]   = entry_id;
  end

  always_comb begin
    skid_count_next = skid_count;
    if (forward && head_from_skid) begin
      skid_count_next = skid_count_next - 2'd1;
    end
    if (capture_parked) begin
      skid_count_next = skid_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (capture_parked) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (forward && head_from_skid) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  // Ready stays high only while the skid can take every beat in flight
  logic rready_d;

  assign rready_d = rst_n && ((skid_count_next == 2'd0) ||
                              (skid_count_next == 2'd1 && !(fill_rvalid && fill_rready)));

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
  // off the loop through the partition's four-beat queue.
  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic spend;

    assign spend               = forward && (head_id[2:1] == p[1:0]);
    assign credit_available[p] = (credit[p] != 3'd0) || credit_return[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= 3'd4;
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
    middle_slot    <= list_slot[head_id];
    middle_data    <= head_data;
    part_fill_ref  <= middle_ref;
    part_fill_slot <= middle_slot;
    part_fill_data <= middle_data;
  end

endmodule
