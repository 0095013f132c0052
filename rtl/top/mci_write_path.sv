// -----------------------------------------------------------------------------
// mci_write_path.sv  Result rows to the AXI write channel
// -----------------------------------------------------------------------------

module mci_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arst_n,
  input  logic         scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic [31:0]  cfg_out_base,
  input  logic [23:0]  cfg_out_stride,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         frame_start,
  input  logic         stop,

  input  logic [3:0]   blk_valid,
  input  logic [35:0]  blk_col,
  input  logic [35:0]  blk_row,
  input  logic [15:0]  blk_row_first,
  input  logic [15:0]  blk_row_last,
  output logic [3:0]   blk_ready,
  output logic [3:0]   blk_done,

  input  logic [3:0]   part_res_valid,
  input  logic [255:0] part_res_data,
  input  logic [3:0]   part_res_last,
  output logic [3:0]   part_res_credit,

  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [31:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  output logic [255:0] wr_wdata,
  output logic         wr_wlast,
  input  logic         wr_bvalid,
  output logic         wr_bready,
  input  logic [1:0]   wr_bresp,

  output logic         frame_done,
  output logic         wr_idle,
  output logic         cnt_error_b
);

  // Row addresses are kept in 64-byte units. A row sits in the write buffers
  // as beat 0 at word {slot, 0} and beat 1 at word {slot, 1}, and carries its
  // address in bits 31:30 of its 16 pixel containers: address bits 25:10 in
  // beat 0 and bits 9:0 in beat 1. Those bits are 0 again on the bus.

  typedef enum logic [1:0] {
    MOVE_IDLE,
    MOVE_DIRECT,
    MOVE_STORE
  } move_state_t;

  logic [25:0]  out_base;
  logic [17:0]  out_stride;
  logic [19:0]  out_stride_x3;

  logic [3:0]   lane_row_ready;
  logic [3:0]   lane_pressure;
  logic [25:0]  lane_address [4];
  logic [255:0] lane_beat [4];
  logic [3:0]   lane_pop_first;
  logic [3:0]   lane_pop_second;

  logic         candidate_valid;
  logic [1:0]   candidate_lane;
  logic [1:0]   last_grant;
  logic [3:0]   eligible;
  logic         pick_valid;
  logic [1:0]   pick_lane;

  move_state_t  move_state;
  logic [1:0]   move_lane;
  logic [1:0]   source_lane;
  logic [255:0] source_beat;
  logic [25:0]  source_address;

  logic         load_aw;
  logic         load_w;
  logic         channel_free;
  logic         channel_stall;
  logic [1:0]   stall_run;
  logic         buffer_busy;
  logic         store_wanted;
  logic         direct_start;
  logic         store_start;
  logic         store_second;
  logic         store_write;
  logic         direct_second;
  logic         direct_hold;

  logic [7:0]   rows_stored;
  logic [7:0]   rows_after_store;
  logic [6:0]   store_slot;
  logic [6:0]   head_slot;
  logic         after_next;
  logic         after_exists;
  logic         head_advance;
  logic         read_issue;
  logic         read_second;
  logic         read_next;
  logic         tag_valid;
  logic         tag_second;
  logic         tag_head;
  logic         tag_next;
  logic         tag_after;
  logic         tag_first_head;
  logic         tag_second_head;
  logic         tag_second_after;

  logic         hold_valid;
  logic         hold_direct;
  logic         send_second;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] hold_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         buffered_first;
  logic         second_go;
  logic         capture_second;

  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic [15:0]  address_chunk;
  logic [15:0]  first_chunk;
  logic [9:0]   second_chunk;

  logic         aw_load_now;
  logic         w_load_now;
  logic         awvalid_next;
  logic         wvalid_next;
  logic [25:0]  aw_address_q;
  logic [29:0]  w_pixel_q [8];
  logic [29:0]  w_source [8];
  logic         w_last_next;
  logic [25:0]  aw_source;

  logic         aw_out_load;
  logic         w_out_load;
  (* keep *) logic [25:0] aw_next;
  logic         aw_skid_valid;
  logic         w_skid_valid;
  logic [25:0]  aw_skid_q;
  logic [29:0]  w_skid_q [8];
  logic         w_skid_last;

  logic         bvalid_q;
  logic         berror_q;
  logic [15:0]  outstanding;
  logic [15:0]  outstanding_left;
  logic [8:0]   column_last;
  logic [12:0]  line_last;
  logic [8:0]   response_column;
  logic [12:0]  response_line;
  logic         frame_active;
  logic         frame_empty;

  assign out_base   = cfg_out_base[31:6];
  assign out_stride = cfg_out_stride[23:6];

  always_ff @(posedge clk) begin
    out_stride_x3 <= {2'd0, out_stride} + {1'b0, out_stride, 1'b0};
  end

  // ---------------------------------------------------------------------------
  // Partition lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    mci_write_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .frame_start   (frame_start),
      .out_base      (out_base),
      .out_stride    (out_stride),
      .out_stride_x3 (out_stride_x3),
      .res_valid     (part_res_valid[lane]),
      .res_data      (part_res_data[64*lane +: 64]),
      .res_last      (part_res_last[lane]),
      .res_credit    (part_res_credit[lane]),
      .blk_valid     (blk_valid[lane]),
      .blk_col       (blk_col[9*lane +: 9]),
      .blk_row       (blk_row[9*lane +: 9]),
      .blk_row_first (blk_row_first[4*lane +: 4]),
      .blk_row_last  (blk_row_last[4*lane +: 4]),
      .blk_ready     (blk_ready[lane]),
      .blk_done      (blk_done[lane]),
      .row_ready     (lane_row_ready[lane]),
      .row_pressure  (lane_pressure[lane]),
      .row_address   (lane_address[lane]),
      .beat_data     (lane_beat[lane]),
      .pop_first     (lane_pop_first[lane]),
      .pop_second    (lane_pop_second[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Row candidate
  // ---------------------------------------------------------------------------

  // The next row is chosen a cycle ahead, round-robin over lanes with a whole
  // row ready. The lane being moved from is left out, because its readiness
  // is about to change.
  always_comb begin
    eligible = lane_row_ready;
    if (move_state != MOVE_IDLE || candidate_valid) begin
      eligible[source_lane] = 1'b0;
    end
    pick_valid = 1'b0;
    pick_lane  = last_grant;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_valid && eligible[2'(last_grant + step)]) begin
        pick_valid = 1'b1;
        pick_lane  = 2'(last_grant + step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_lane  <= '0;
      last_grant      <= '0;
    end else begin
      candidate_valid <= pick_valid;
      if (pick_valid) begin
        candidate_lane <= pick_lane;
        last_grant     <= pick_lane;
      end
    end
  end

  assign source_lane    = (move_state == MOVE_IDLE) ? candidate_lane : move_lane;
  assign source_beat    = lane_beat[source_lane];
  assign source_address = lane_address[source_lane];

  // ---------------------------------------------------------------------------
  // Row mover
  // ---------------------------------------------------------------------------

  // The mover hands a beat to the AW or W register slice while the slice's
  // skid entry is empty. Both are registered, so no ready input reaches the
  // mover's decisions or its data multiplexers.
  assign load_aw = !aw_skid_valid;
  assign load_w  = !w_skid_valid;

  // Rows go straight to the channel only while the write buffers are empty.
  // A row is stored only while the channel stalls, and then only if the
  // buffers already hold rows or the lane is filling up, so the buffers
  // drain once the channel frees. Neither decision looks at a ready input.
  assign buffer_busy  = rows_stored != 8'd0 || move_state == MOVE_STORE;
  assign store_wanted = !channel_free && (buffer_busy || lane_pressure[candidate_lane]);

  assign direct_start = move_state == MOVE_IDLE && candidate_valid && !buffer_busy
                        && !hold_valid && !tag_valid && !store_wanted
                        && load_w && load_aw && !stop;
  assign store_start  = move_state == MOVE_IDLE && candidate_valid && store_wanted
                        && !read_issue && rows_stored != 8'd128;
  assign store_second = move_state == MOVE_STORE && !read_issue;
  assign store_write  = store_start || store_second;

  // The second beat of a direct row always leaves its lane in the next
  // cycle. It goes to the channel if the W register loads, else it waits in
  // the hold register so the lane is free for stores.
  assign direct_second = move_state == MOVE_DIRECT;
  assign direct_hold   = direct_second && !load_w;

  always_comb begin
    lane_pop_first  = 4'd0;
    lane_pop_second = 4'd0;
    if (direct_start || store_start) begin
      lane_pop_first[source_lane] = 1'b1;
    end
    if (direct_second || store_second) begin
      lane_pop_second[source_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_state <= MOVE_IDLE;
      move_lane  <= '0;
    end else begin
      case (move_state)
        MOVE_IDLE: begin
          if (direct_start) begin
            move_state <= MOVE_DIRECT;
            move_lane  <= candidate_lane;
          end else if (store_start) begin
            move_state <= MOVE_STORE;
            move_lane  <= candidate_lane;
          end
        end
        MOVE_DIRECT: begin
          move_state <= MOVE_IDLE;
        end
        MOVE_STORE: begin
          if (store_second) begin
            move_state <= MOVE_IDLE;
          end
        end
        default: begin
          move_state <= MOVE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write buffers
  // ---------------------------------------------------------------------------

  // A read names the head row or the row after it, and its tag keeps that
  // relation, corrected for a head that moves on in the same cycle.
  assign after_next   = !hold_direct;
  assign after_exists = hold_direct ? rows_stored != 8'd0 : rows_stored >= 8'd2;
  assign tag_after    = hold_direct ? tag_head : tag_next;

  assign tag_first_head   = tag_valid && !tag_second && tag_head;
  assign tag_second_head  = tag_valid && tag_second && tag_head;
  assign tag_second_after = tag_valid && tag_second && tag_after;

  // Reads are issued from registered state only. Each one assumes that the
  // beat read in the previous cycle is used, and a beat that finds no place
  // on arrival is dropped and read again later. Only the fetch of beat 1
  // into an empty hold register runs while the channel is stalled.
  always_comb begin
    read_issue  = 1'b0;
    read_second = 1'b0;
    read_next   = 1'b0;
    if (!hold_valid) begin
      if (tag_second_head) begin
        read_issue = channel_free;
      end else if (rows_stored != 8'd0) begin
        read_issue  = 1'b1;
        read_second = 1'b1;
      end
    end else if (!send_second) begin
      if (tag_first_head) begin
        read_issue  = channel_free && rows_stored >= 8'd2;
        read_second = 1'b1;
        read_next   = 1'b1;
      end else begin
        read_issue = channel_free;
      end
    end else begin
      read_next = after_next;
      if (tag_second_after) begin
        read_issue = channel_free;
      end else begin
        read_issue  = channel_free && after_exists;
        read_second = 1'b1;
      end
    end
  end

  assign address_chunk = move_state == MOVE_STORE ? {6'd0, source_address[9:0]}
                                                  : source_address[25:10];

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_chunk_in
    assign ram_wdata[32*pixel +: 32] = {address_chunk[2*pixel +: 2],
                                        source_beat[32*pixel +: 30]};
  end

  assign ram_enable  = read_issue || store_write;
  assign ram_address = read_issue ? {head_slot + {6'd0, read_next}, read_second}
                                  : {store_slot, move_state == MOVE_STORE};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mci_sram_256x64 u_buffer (
      .clk   (clk),
      .ce    (ram_enable),
      .we    (store_write),
      .addr  (ram_address),
      .wdata (ram_wdata[64*bank +: 64]),
      .rdata (ram_rdata[64*bank +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid  <= 1'b0;
      tag_second <= 1'b0;
      tag_head   <= 1'b0;
      tag_next   <= 1'b0;
    end else begin
      tag_valid  <= read_issue;
      tag_second <= read_second;
      tag_head   <= read_next == head_advance;
      tag_next   <= read_next && !head_advance;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold register and buffered sends
  // ---------------------------------------------------------------------------

  assign buffered_first = hold_valid && !send_second && tag_first_head
                          && load_w && load_aw && !stop;
  assign second_go      = send_second && load_w;
  assign head_advance   = second_go && !hold_direct;
  assign capture_second = tag_valid && tag_second
                          && ((!hold_valid && tag_head) || (second_go && tag_after));

  always_ff @(posedge clk) begin
    if (capture_second) begin
      hold_data <= ram_rdata;
    end else if (direct_second) begin
      hold_data <= source_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_direct <= 1'b0;
      send_second <= 1'b0;
    end else begin
      if (capture_second) begin
        hold_valid  <= 1'b1;
        hold_direct <= 1'b0;
      end else if (direct_hold) begin
        hold_valid  <= 1'b1;
        hold_direct <= 1'b1;
      end else if (second_go) begin
        hold_valid  <= 1'b0;
        hold_direct <= 1'b0;
      end

      if (buffered_first || direct_hold) begin
        send_second <= 1'b1;
      end else if (second_go) begin
        send_second <= 1'b0;
      end
    end
  end

  assign rows_after_store = rows_stored + {7'd0, store_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_stored <= '0;
      store_slot  <= '0;
      head_slot   <= '0;
    end else begin
      if (store_second) begin
        store_slot <= store_slot + 7'd1;
      end
      if (head_advance) begin
        head_slot <= head_slot + 7'd1;
      end
      rows_stored <= head_advance ? rows_after_store - 8'd1 : rows_after_store;
    end
  end

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_first_chunk
    assign first_chunk[2*pixel +: 2] = ram_rdata[32*pixel+30 +: 2];
  end
  for (genvar pixel = 0; pixel < 5; pixel++) begin : g_second_chunk
    assign second_chunk[2*pixel +: 2] = hold_data[32*pixel+30 +: 2];
  end

  // ---------------------------------------------------------------------------
  // AW and W register slices
  // ---------------------------------------------------------------------------

  // Each channel ends in a register slice: the output registers that drive
  // the ports, and a skid entry of the same width. A beat that the mover
  // hands over goes straight into the output registers when they are free
  // or being taken, and into the skid entry otherwise; the output registers
  // take the skid entry first once the port takes their beat. wr_awready
  // and wr_wready drive only the output registers' load enables, the valid
  // flops, the skid entries' valid flops and the stall count, so beats can
  // still go in consecutive cycles, and the mover sees the slices' registered
  // state only. The W output registers load whenever they are free or their
  // beat is taken, also in a cycle that brings no beat (wr_wvalid is then
  // low), which keeps the mover's decisions off their load enables. The AW
  // output register takes its own value back when no beat comes, so that
  // wr_awaddr is never unknown; that choice lies ahead of the load enable
  // too.
  assign aw_load_now  = direct_start || buffered_first;
  assign w_load_now   = direct_start || buffered_first || second_go
                        || (direct_second && load_w);
  assign w_last_next  = second_go || direct_second;
  assign aw_source    = direct_start ? source_address : {first_chunk, second_chunk};

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_w_source
    always_comb begin
      if (buffered_first) begin
        w_source[pixel] = ram_rdata[32*pixel +: 30];
      end else if (second_go) begin
        w_source[pixel] = hold_data[32*pixel +: 30];
      end else begin
        w_source[pixel] = source_beat[32*pixel +: 30];
      end
    end
  end

  assign aw_out_load  = !wr_awvalid || wr_awready;
  assign w_out_load   = !wr_wvalid || wr_wready;
  assign awvalid_next = rst_n && (aw_skid_valid || aw_load_now || !aw_out_load);
  assign wvalid_next  = rst_n && (w_skid_valid || w_load_now || !w_out_load);

  // The skid entries load every handed-over beat, which they keep only while
  // the output registers hold an earlier one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_skid_valid <= 1'b0;
      w_skid_valid  <= 1'b0;
    end else begin
      aw_skid_valid <= !aw_out_load && (aw_skid_valid || aw_load_now);
      w_skid_valid  <= !w_out_load && (w_skid_valid || w_load_now);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load_now) begin
      aw_skid_q <= aw_source;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load_now) begin
      w_skid_q    <= w_source;
      w_skid_last <= w_last_next;
    end
  end

  // The address is reset so that no output port is unknown after reset.
  // Its next value is kept as a node of its own ahead of the load enable,
  // as the W registers' is: with the choice behind the enable, wr_awready
  // met an OR, an AND and an AO332 before these registers.
  assign aw_next = aw_skid_valid ? aw_skid_q : (aw_load_now ? aw_source : aw_address_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_address_q <= '0;
    end else if (aw_out_load) begin
      aw_address_q <= aw_next;
    end
  end

  // The next beat is chosen ahead of the load enable and kept as a node of
  // its own, so that a ready input meets one multiplexer before the output
  // registers. Left to synthesis, the choice and the enable became two
  // gates behind the ready's buffer tree, 92 ps at SS.
  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_w_pixel
    (* keep *) logic [29:0] next;

    assign next = w_skid_valid ? w_skid_q[pixel] : w_source[pixel];

    always_ff @(posedge clk) begin
      if (w_out_load) begin
        w_pixel_q[pixel] <= next;
      end
    end
    assign wr_wdata[32*pixel +: 32] = {2'b00, w_pixel_q[pixel]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_wlast <= 1'b0;
    end else if (w_out_load) begin
      wr_wlast <= w_skid_valid ? w_skid_last : w_last_next;
    end
  end

  mci_hs_flop u_awvalid (
    .clk     (clk),
    .arst_n  (arst_n),
    .scan_en (scan_en),
    .scan_in (1'b0),
    .d       (awvalid_next),
    .q       (wr_awvalid)
  );

  mci_hs_flop u_wvalid (
    .clk     (clk),
    .arst_n  (arst_n),
    .scan_en (scan_en),
    .scan_in (1'b0),
    .d       (wvalid_next),
    .q       (wr_wvalid)
  );

  assign wr_awaddr = {aw_address_q, 6'd0};
  assign wr_awlen  = 8'd1;

  // Channel state for the buffer decisions. A stall counts only from its
  // second cycle, so a ready that toggles every cycle keeps rows on the
  // direct path.
  assign channel_stall = (wr_wvalid && !wr_wready) || (wr_awvalid && !wr_awready) || stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_run <= '0;
    end else if (!channel_stall) begin
      stall_run <= '0;
    end else if (stall_run != 2'd2) begin
      stall_run <= stall_run + 2'd1;
    end
  end

  assign channel_free = stall_run != 2'd2;

  // ---------------------------------------------------------------------------
  // Write responses and frame end
  // ---------------------------------------------------------------------------

  mci_hs_flop u_bready (
    .clk     (clk),
    .arst_n  (arst_n),
    .scan_en (scan_en),
    .scan_in (1'b0),
    .d       (rst_n),
    .q       (wr_bready)
  );

  assign outstanding_left = outstanding - {15'd0, bvalid_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q    <= 1'b0;
      berror_q    <= 1'b0;
      cnt_error_b <= 1'b0;
      outstanding <= '0;
      wr_idle     <= 1'b1;
    end else begin
      bvalid_q    <= wr_bvalid && wr_bready;
      berror_q    <= wr_bvalid && wr_bready && wr_bresp != 2'b00;
      cnt_error_b <= berror_q;
      outstanding <= aw_load_now ? outstanding_left + 16'd1 : outstanding_left;
      wr_idle     <= outstanding == 16'd0 && !aw_load_now;
    end
  end

  // Responses are counted as cell columns by pixel lines, which avoids a
  // product of width and height.
  always_ff @(posedge clk) begin
    column_last <= cfg_width[12:4] - 9'd1;
    line_last   <= {cfg_height[12:4], 4'd0} - 13'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active    <= 1'b0;
      frame_empty     <= 1'b0;
      frame_done      <= 1'b0;
      response_column <= '0;
      response_line   <= '0;
    end else begin
      frame_done  <= 1'b0;
      frame_empty <= 1'b0;
      if (frame_start) begin
        frame_active    <= 1'b1;
        frame_empty     <= cfg_width[12:4] == 9'd0 || cfg_height[12:4] == 9'd0;
        response_column <= '0;
        response_line   <= '0;
      end else if (frame_empty) begin
        frame_active <= 1'b0;
        frame_done   <= 1'b1;
      end else if (frame_active && bvalid_q) begin
        if (response_column == column_last) begin
          response_column <= '0;
          if (response_line == line_last) begin
            frame_active <= 1'b0;
            frame_done   <= 1'b1;
          end else begin
            response_line <= response_line + 13'd1;
          end
        end else begin
          response_column <= response_column + 9'd1;
        end
      end
    end
  end

endmodule
