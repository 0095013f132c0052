// -----------------------------------------------------------------------------
// mci_top.sv  Anser-MCI top level
// -----------------------------------------------------------------------------

module mci_top (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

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

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         fab_w_valid,
  input  logic [287:0] fab_w_data,
  output logic         fab_w_credit,
  output logic         fab_e_valid,
  output logic [287:0] fab_e_data,
  input  logic         fab_e_credit
);

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         core_rst_apb_n;

  logic [12:0]  reg_width;
  logic [12:0]  reg_height;
  logic [7:0]   reg_phase;
  logic [31:0]  reg_ref_a_base;
  logic [23:0]  reg_ref_a_stride;
  logic [31:0]  reg_ref_b_base;
  logic [23:0]  reg_ref_b_stride;
  logic [31:0]  reg_out_base;
  logic [23:0]  reg_out_stride;
  logic         reg_stop;
  logic         core_req;
  logic         core_start;
  logic [3:0]   core_index;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         core_error;

  logic [12:0]  cfg_width;
  logic [12:0]  cfg_height;
  logic [7:0]   cfg_phase;
  logic [31:0]  cfg_ref_a_base;
  logic [23:0]  cfg_ref_a_stride;
  logic [31:0]  cfg_ref_b_base;
  logic [23:0]  cfg_ref_b_stride;
  logic [31:0]  cfg_out_base;
  logic [23:0]  cfg_out_stride;
  logic         frame_start;
  logic         frame_busy;
  logic         stop;

  logic         rd_idle;
  logic         wr_idle;
  logic         frame_done;
  logic         cnt_clamp;
  logic         cnt_band;
  logic         cnt_error;
  logic         cnt_error_b;

  logic [3:0]   part_fill_valid;
  logic         part_fill_ref;
  logic [6:0]   part_fill_slot;
  logic [511:0] part_fill_data;
  logic [3:0]   part_fill_credit;
  logic [3:0]   part_disp_valid;
  logic [255:0] part_disp_data;
  logic [3:0]   part_disp_credit;
  logic [3:0]   part_res_valid;
  logic [255:0] part_res_data;
  logic [3:0]   part_res_last;
  logic [3:0]   part_res_credit;

  logic [3:0]   blk_valid;
  logic [35:0]  blk_col;
  logic [35:0]  blk_row;
  logic [15:0]  blk_row_first;
  logic [15:0]  blk_row_last;
  logic [3:0]   blk_ready;
  logic [3:0]   blk_done;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  mci_reset_sync u_rst_core (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  mci_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .arst_n    (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  // The APB side's view of the core reset
  mci_reset_sync u_rst_core_apb (
    .clk       (clk_apb),
    .arst_n    (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_apb_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and control
  // ---------------------------------------------------------------------------

  mci_apb_regs u_apb (
    .clk              (clk_apb),
    .rst_n            (apb_rst_n),
    .arst_n           (rst_apb_n),
    .core_rst_n       (core_rst_apb_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .reg_width        (reg_width),
    .reg_height       (reg_height),
    .reg_phase        (reg_phase),
    .reg_ref_a_base   (reg_ref_a_base),
    .reg_ref_a_stride (reg_ref_a_stride),
    .reg_ref_b_base   (reg_ref_b_base),
    .reg_ref_b_stride (reg_ref_b_stride),
    .reg_out_base     (reg_out_base),
    .reg_out_stride   (reg_out_stride),
    .reg_stop         (reg_stop),
    .core_req         (core_req),
    .core_start       (core_start),
    .core_index       (core_index),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_error       (core_error)
  );

  mci_core_ctrl u_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .reg_width        (reg_width),
    .reg_height       (reg_height),
    .reg_phase        (reg_phase),
    .reg_ref_a_base   (reg_ref_a_base),
    .reg_ref_a_stride (reg_ref_a_stride),
    .reg_ref_b_base   (reg_ref_b_base),
    .reg_ref_b_stride (reg_ref_b_stride),
    .reg_out_base     (reg_out_base),
    .reg_out_stride   (reg_out_stride),
    .reg_stop         (reg_stop),
    .core_req         (core_req),
    .core_start       (core_start),
    .core_index       (core_index),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_phase        (cfg_phase),
    .cfg_ref_a_base   (cfg_ref_a_base),
    .cfg_ref_a_stride (cfg_ref_a_stride),
    .cfg_ref_b_base   (cfg_ref_b_base),
    .cfg_ref_b_stride (cfg_ref_b_stride),
    .cfg_out_base     (cfg_out_base),
    .cfg_out_stride   (cfg_out_stride),
    .frame_start      (frame_start),
    .frame_busy       (frame_busy),
    .stop             (stop),
    .rd_idle          (rd_idle),
    .wr_idle          (wr_idle),
    .frame_done       (frame_done),
    .cnt_clamp        (cnt_clamp),
    .cnt_band         (cnt_band),
    .cnt_error        (cnt_error),
    .cnt_error_b      (cnt_error_b)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  mci_front u_front (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .arst_n           (rst_core_n),
    .scan_en          (scan_en),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_phase        (cfg_phase),
    .cfg_ref_a_base   (cfg_ref_a_base),
    .cfg_ref_a_stride (cfg_ref_a_stride),
    .cfg_ref_b_base   (cfg_ref_b_base),
    .cfg_ref_b_stride (cfg_ref_b_stride),
    .frame_start      (frame_start),
    .frame_busy       (frame_busy),
    .stop             (stop),
    .node_tvalid      (node_tvalid),
    .node_tready      (node_tready),
    .node_tdata       (node_tdata),
    .node_tlast       (node_tlast),
    .node_tuser       (node_tuser),
    .fill_arvalid     (fill_arvalid),
    .fill_arready     (fill_arready),
    .fill_araddr      (fill_araddr),
    .fill_arid        (fill_arid),
    .fill_rvalid      (fill_rvalid),
    .fill_rready      (fill_rready),
    .fill_rdata       (fill_rdata),
    .fill_rid         (fill_rid),
    .fill_rresp       (fill_rresp),
    .part_fill_valid  (part_fill_valid),
    .part_fill_ref    (part_fill_ref),
    .part_fill_slot   (part_fill_slot),
    .part_fill_data   (part_fill_data),
    .part_fill_credit (part_fill_credit),
    .part_disp_valid  (part_disp_valid),
    .part_disp_data   (part_disp_data),
    .part_disp_credit (part_disp_credit),
    .blk_valid        (blk_valid),
    .blk_col          (blk_col),
    .blk_row          (blk_row),
    .blk_row_first    (blk_row_first),
    .blk_row_last     (blk_row_last),
    .blk_ready        (blk_ready),
    .blk_done         (blk_done),
    .rd_idle          (rd_idle),
    .cnt_clamp        (cnt_clamp),
    .cnt_band         (cnt_band),
    .cnt_error        (cnt_error)
  );

  // ---------------------------------------------------------------------------
  // Partitions, west to east
  // ---------------------------------------------------------------------------

  mci_part u_part0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .fill_valid  (part_fill_valid[0]),
    .fill_ref    (part_fill_ref),
    .fill_slot   (part_fill_slot),
    .fill_data   (part_fill_data),
    .fill_credit (part_fill_credit[0]),
    .disp_valid  (part_disp_valid[0]),
    .disp_data   (part_disp_data[63:0]),
    .disp_credit (part_disp_credit[0]),
    .res_valid   (part_res_valid[0]),
    .res_data    (part_res_data[63:0]),
    .res_last    (part_res_last[0]),
    .res_credit  (part_res_credit[0])
  );

  mci_part u_part1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .fill_valid  (part_fill_valid[1]),
    .fill_ref    (part_fill_ref),
    .fill_slot   (part_fill_slot),
    .fill_data   (part_fill_data),
    .fill_credit (part_fill_credit[1]),
    .disp_valid  (part_disp_valid[1]),
    .disp_data   (part_disp_data[127:64]),
    .disp_credit (part_disp_credit[1]),
    .res_valid   (part_res_valid[1]),
    .res_data    (part_res_data[127:64]),
    .res_last    (part_res_last[1]),
    .res_credit  (part_res_credit[1])
  );

  mci_part u_part2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .fill_valid  (part_fill_valid[2]),
    .fill_ref    (part_fill_ref),
    .fill_slot   (part_fill_slot),
    .fill_data   (part_fill_data),
    .fill_credit (part_fill_credit[2]),
    .disp_valid  (part_disp_valid[2]),
    .disp_data   (part_disp_data[191:128]),
    .disp_credit (part_disp_credit[2]),
    .res_valid   (part_res_valid[2]),
    .res_data    (part_res_data[191:128]),
    .res_last    (part_res_last[2]),
    .res_credit  (part_res_credit[2])
  );

  mci_part u_part3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .fill_valid  (part_fill_valid[3]),
    .fill_ref    (part_fill_ref),
    .fill_slot   (part_fill_slot),
    .fill_data   (part_fill_data),
    .fill_credit (part_fill_credit[3]),
    .disp_valid  (part_disp_valid[3]),
    .disp_data   (part_disp_data[255:192]),
    .disp_credit (part_disp_credit[3]),
    .res_valid   (part_res_valid[3]),
    .res_data    (part_res_data[255:192]),
    .res_last    (part_res_last[3]),
    .res_credit  (part_res_credit[3])
  );

  // The top's own chains 16 to 19 are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------------------
  // Write path
  // ---------------------------------------------------------------------------

  mci_write_path u_write (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .arst_n          (rst_core_n),
    .scan_en         (scan_en),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_out_base    (cfg_out_base),
    .cfg_out_stride  (cfg_out_stride),
    .frame_start     (frame_start),
    .stop            (stop),
    .blk_valid       (blk_valid),
    .blk_col         (blk_col),
    .blk_row         (blk_row),
    .blk_row_first   (blk_row_first),
    .blk_row_last    (blk_row_last),
    .blk_ready       (blk_ready),
    .blk_done        (blk_done),
    .part_res_valid  (part_res_valid),
    .part_res_data   (part_res_data),
    .part_res_last   (part_res_last),
    .part_res_credit (part_res_credit),
    .wr_awvalid      (wr_awvalid),
    .wr_awready      (wr_awready),
    .wr_awaddr       (wr_awaddr),
    .wr_awlen        (wr_awlen),
    .wr_wvalid       (wr_wvalid),
    .wr_wready       (wr_wready),
    .wr_wdata        (wr_wdata),
    .wr_wlast        (wr_wlast),
    .wr_bvalid       (wr_bvalid),
    .wr_bready       (wr_bready),
    .wr_bresp        (wr_bresp),
    .frame_done      (frame_done),
    .wr_idle         (wr_idle),
    .cnt_error_b     (cnt_error_b)
  );

  // ---------------------------------------------------------------------------
  // Fabric pass-through
  // ---------------------------------------------------------------------------

  mci_passthrough u_pass (
    .clk          (clk_fab),
    .fab_w_valid  (fab_w_valid),
    .fab_w_data   (fab_w_data),
    .fab_w_credit (fab_w_credit),
    .fab_e_valid  (fab_e_valid),
    .fab_e_data   (fab_e_data),
    .fab_e_credit (fab_e_credit)
  );

endmodule
