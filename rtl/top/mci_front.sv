// -----------------------------------------------------------------------------
// mci_front.sv  Top-level front end, node input to partition links
// -----------------------------------------------------------------------------

module mci_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arst_n,
  input  logic         scan_en,

  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic [7:0]   cfg_phase,
  input  logic [31:0]  cfg_ref_a_base,
  input  logic [23:0]  cfg_ref_a_stride,
  input  logic [31:0]  cfg_ref_b_base,
  input  logic [23:0]  cfg_ref_b_stride,
  input  logic         frame_start,
  input  logic         frame_busy,
  input  logic         stop,

  input  logic         node_tvalid,
  output logic         node_tready,
  input  logic [63:0]  node_tdata,
  input  logic         node_tlast,
  input  logic         node_tuser,

  output logic         fill_arvalid,
  input  logic         fill_arready,
  output logic [31:0]  fill_araddr,
  output logic [2:0]   fill_arid,
  input  logic         fill_rvalid,
  output logic         fill_rready,
  input  logic [511:0] fill_rdata,
  input  logic [2:0]   fill_rid,
  input  logic [1:0]   fill_rresp,

  output logic [3:0]   part_fill_valid,
  output logic         part_fill_ref,
  output logic [6:0]   part_fill_slot,
  output logic [511:0] part_fill_data,
  input  logic [3:0]   part_fill_credit,

  output logic [3:0]   part_disp_valid,
  output logic [255:0] part_disp_data,
  input  logic [3:0]   part_disp_credit,

  output logic [3:0]   blk_valid,
  output logic [35:0]  blk_col,
  output logic [35:0]  blk_row,
  output logic [15:0]  blk_row_first,
  output logic [15:0]  blk_row_last,
  input  logic [3:0]   blk_ready,
  input  logic [3:0]   blk_done,

  output logic         rd_idle,
  output logic         cnt_clamp,
  output logic         cnt_band,
  output logic         cnt_error
);

  // ---------------------------------------------------------------------------
  // Node input and node store
  // ---------------------------------------------------------------------------

  logic [8:0]  rows_received;
  logic [8:0]  rows_done;
  logic        store_write;
  logic [1:0]  store_bank;
  logic [7:0]  store_addr;
  logic [63:0] store_data;
  logic        flag_error;

  logic        store_read;
  logic [8:0]  store_column;
  logic        store_row_parity;
  logic [63:0] node00;
  logic [63:0] node10;
  logic [63:0] node01;
  logic [63:0] node11;

  logic             slot_write;
  logic [2:0]       slot_write_word;
  logic [63:0]      slot_write_data;
  logic             slot_write_grant;
  logic [3:0]       slot_free;
  logic [3:0]       slot_write_index;
  logic [3:0]       slot_read;
  logic [3:0]       slot_read_index;
  logic [3:0][2:0]  slot_read_word;
  logic [3:0]       slot_read_grant;
  logic [3:0][63:0] bank_data;
  logic [1:0]       emit_part;

  mci_node_input u_node_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .arst_n          (arst_n),
    .scan_en         (scan_en),
    .cell_columns    (cfg_width[12:4]),
    .cell_rows       (cfg_height[12:4]),
    .frame_start     (frame_start),
    .frame_busy      (frame_busy),
    .node_tvalid     (node_tvalid),
    .node_tready     (node_tready),
    .node_tdata      (node_tdata),
    .node_tlast      (node_tlast),
    .node_tuser      (node_tuser),
    .setup_rows_done (rows_done),
    .rows_received   (rows_received),
    .store_write     (store_write),
    .store_bank      (store_bank),
    .store_addr      (store_addr),
    .store_data      (store_data),
    .flag_error      (flag_error)
  );

  mci_node_store u_node_store (
    .clk              (clk),
    .write            (store_write),
    .write_bank       (store_bank),
    .write_addr       (store_addr),
    .write_data       (store_data),
    .read             (store_read),
    .read_column      (store_column),
    .read_row_parity  (store_row_parity),
    .node00           (node00),
    .node10           (node10),
    .node01           (node01),
    .node11           (node11),
    .slot_write       (slot_write),
    .slot_write_bank  (emit_part),
    .slot_write_index (slot_write_index[emit_part]),
    .slot_write_word  (slot_write_word),
    .slot_write_data  (slot_write_data),
    .slot_write_grant (slot_write_grant),
    .slot_read        (slot_read),
    .slot_read_index  (slot_read_index),
    .slot_read_word   (slot_read_word),
    .slot_read_grant  (slot_read_grant),
    .bank_data        (bank_data)
  );

  // ---------------------------------------------------------------------------
  // Triangle setup
  // ---------------------------------------------------------------------------

  logic [3:0]   emit_ready;
  logic         emit_valid;
  logic [7:0]   emit_weight;
  logic [3:0]   emit_row_first;
  logic [3:0]   emit_row_last;
  logic [8:0]   emit_column;
  logic [8:0]   emit_row;
  logic [8:0]   emit_a_column_lo;
  logic [8:0]   emit_a_column_hi;
  logic [12:0]  emit_a_row_lo;
  logic [12:0]  emit_a_row_hi;
  logic [8:0]   emit_b_column_lo;
  logic [8:0]   emit_b_column_hi;
  logic [12:0]  emit_b_row_lo;
  logic [12:0]  emit_b_row_hi;

  mci_setup u_setup (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_phase        (cfg_phase),
    .frame_start      (frame_start),
    .rows_received    (rows_received),
    .rows_done        (rows_done),
    .store_read       (store_read),
    .store_column     (store_column),
    .store_row_parity (store_row_parity),
    .node00           (node00),
    .node10           (node10),
    .node01           (node01),
    .node11           (node11),
    .slot_write       (slot_write),
    .slot_write_word  (slot_write_word),
    .slot_write_data  (slot_write_data),
    .slot_write_grant (slot_write_grant),
    .emit_ready       (emit_ready),
    .emit_valid       (emit_valid),
    .emit_part        (emit_part),
    .emit_weight      (emit_weight),
    .emit_row_first   (emit_row_first),
    .emit_row_last    (emit_row_last),
    .emit_column      (emit_column),
    .emit_row         (emit_row),
    .emit_a_column_lo (emit_a_column_lo),
    .emit_a_column_hi (emit_a_column_hi),
    .emit_a_row_lo    (emit_a_row_lo),
    .emit_a_row_hi    (emit_a_row_hi),
    .emit_b_column_lo (emit_b_column_lo),
    .emit_b_column_hi (emit_b_column_hi),
    .emit_b_row_lo    (emit_b_row_lo),
    .emit_b_row_hi    (emit_b_row_hi),
    .cnt_clamp        (cnt_clamp),
    .cnt_band         (cnt_band)
  );

  // ---------------------------------------------------------------------------
  // Tile prefetch, one engine per stream {partition, reference}
  // ---------------------------------------------------------------------------

  logic [3:0]        done_q;
  logic [7:0]        run_valid;
  logic [7:0][8:0]   run_column;
  logic [7:0][12:0]  run_row;
  logic [7:0][4:0]   run_length;
  logic [7:0]        run_urgent;
  logic [7:0]        run_push;
  logic [7:0]        request_room;
  logic [7:0]        list_room;
  logic [7:0]        fence_valid;
  logic [7:0][15:0]  fence;
  logic [3:0]        fence_a_valid;
  logic [3:0]        fence_b_valid;
  logic [3:0][15:0]  fence_a;
  logic [3:0][15:0]  fence_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= blk_done;
    end
  end

  assign emit_ready = slot_free;

  for (genvar s = 0; s < 8; s++) begin : g_prefetch
    localparam int P = s / 2;

    logic        start;
    logic [8:0]  column_lo;
    logic [8:0]  column_hi;
    logic [12:0] row_lo;
    logic [12:0] row_hi;

    assign start       = emit_valid && emit_part == 2'(P);
    assign column_lo   = (s % 2 == 0) ? emit_a_column_lo : emit_b_column_lo;
    assign column_hi   = (s % 2 == 0) ? emit_a_column_hi : emit_b_column_hi;
    assign row_lo      = (s % 2 == 0) ? emit_a_row_lo : emit_b_row_lo;
    assign row_hi      = (s % 2 == 0) ? emit_a_row_hi : emit_b_row_hi;
    assign run_push[s] = run_valid[s] & request_room[s] & list_room[s];

    mci_prefetch u_prefetch (
      .clk         (clk),
      .rst_n       (rst_n),
      .frame_start (frame_start),
      .start       (start),
      .column_lo   (column_lo),
      .column_hi   (column_hi),
      .row_lo      (row_lo),
      .row_hi      (row_hi),
      .done        (done_q[P]),
      .run_valid   (run_valid[s]),
      .run_column  (run_column[s]),
      .run_row     (run_row[s]),
      .run_length  (run_length[s]),
      .run_urgent  (run_urgent[s]),
      .run_ready   (request_room[s] & list_room[s]),
      .fence_valid (fence_valid[s]),
      .fence       (fence[s])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : g_fence
    assign fence_a_valid[p] = fence_valid[2*p];
    assign fence_b_valid[p] = fence_valid[2*p+1];
    assign fence_a[p]       = fence[2*p];
    assign fence_b[p]       = fence[2*p+1];
  end

  // ---------------------------------------------------------------------------
  // Line requests and fill distribution
  // ---------------------------------------------------------------------------

  logic beat_taken;
  logic resp_error;

  mci_line_request u_line_request (
    .clk               (clk),
    .rst_n             (rst_n),
    .arst_n            (arst_n),
    .scan_en           (scan_en),
    .stop              (stop),
    .ref_a_line_base   (cfg_ref_a_base[31:6]),
    .ref_a_line_stride (cfg_ref_a_stride[23:6]),
    .ref_b_line_base   (cfg_ref_b_base[31:6]),
    .ref_b_line_stride (cfg_ref_b_stride[23:6]),
    .run_push          (run_push),
    .run_column        (run_column),
    .run_row           (run_row),
    .run_length        (run_length),
    .run_urgent        (run_urgent),
    .run_room          (request_room),
    .fill_arvalid      (fill_arvalid),
    .fill_arready      (fill_arready),
    .fill_araddr       (fill_araddr),
    .fill_arid         (fill_arid),
    .beat_taken        (beat_taken),
    .rd_idle           (rd_idle)
  );

  mci_fill_dist u_fill_dist (
    .clk              (clk),
    .rst_n            (rst_n),
    .arst_n           (arst_n),
    .scan_en          (scan_en),
    .fill_rvalid      (fill_rvalid),
    .fill_rready      (fill_rready),
    .fill_rdata       (fill_rdata),
    .fill_rid         (fill_rid),
    .fill_rresp       (fill_rresp),
    .run_push         (run_push),
    .run_column       (run_column),
    .run_row          (run_row),
    .run_length       (run_length),
    .list_room        (list_room),
    .part_fill_valid  (part_fill_valid),
    .part_fill_ref    (part_fill_ref),
    .part_fill_slot   (part_fill_slot),
    .part_fill_data   (part_fill_data),
    .part_fill_credit (part_fill_credit),
    .beat_taken       (beat_taken),
    .resp_error       (resp_error)
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  mci_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .descriptor_write     (emit_valid),
    .descriptor_part      (emit_part),
    .descriptor_weight    (emit_weight),
    .descriptor_row_first (emit_row_first),
    .descriptor_row_last  (emit_row_last),
    .descriptor_column    (emit_column),
    .descriptor_row       (emit_row),
    .slot_free            (slot_free),
    .slot_write_index     (slot_write_index),
    .fence_a_valid        (fence_a_valid),
    .fence_a              (fence_a),
    .fence_b_valid        (fence_b_valid),
    .fence_b              (fence_b),
    .slot_read            (slot_read),
    .slot_read_index      (slot_read_index),
    .slot_read_word       (slot_read_word),
    .slot_read_grant      (slot_read_grant),
    .bank_data            (bank_data),
    .part_disp_valid      (part_disp_valid),
    .part_disp_data       (part_disp_data),
    .part_disp_credit     (part_disp_credit),
    .blk_valid            (blk_valid),
    .blk_col              (blk_col),
    .blk_row              (blk_row),
    .blk_row_first        (blk_row_first),
    .blk_row_last         (blk_row_last),
    .blk_ready            (blk_ready)
  );

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------

  // A node flag error and a fill response error in one cycle leave one
  // pulse owed, sent in a later cycle.
  logic [11:0] error_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_owed <= '0;
      cnt_error  <= 1'b0;
    end else begin
      cnt_error <= flag_error | resp_error | (error_owed != '0);
      if (flag_error && resp_error && (error_owed != '0)) begin
        if (error_owed != '1) begin
          error_owed <= error_owed + 1'b1;
        end
      end else if (!flag_error && !resp_error && (error_owed != '0)) begin
        error_owed <= error_owed - 1'b1;
      end else if (flag_error && resp_error && (error_owed == '0)) begin
        error_owed <= 12'd1;
      end
    end
  end

endmodule
