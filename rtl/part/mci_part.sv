// -----------------------------------------------------------------------------
// mci_part.sv  Interpolator partition, one of four
// -----------------------------------------------------------------------------

module mci_part (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         fill_valid,
  input  logic         fill_ref,
  input  logic [6:0]   fill_slot,
  input  logic [511:0] fill_data,
  output logic         fill_credit,
  input  logic         disp_valid,
  input  logic [63:0]  disp_data,
  output logic         disp_credit,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_last,
  input  logic         res_credit
);

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic         reset_n;
  logic         reset;
  logic         fill_valid_q;
  logic         fill_ref_q;
  logic [6:0]   fill_slot_q;
  logic [511:0] fill_data_q;
  logic         disp_valid_q;
  logic [63:0]  disp_data_q;
  logic         res_credit_q;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  assign reset = !reset_n;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
      disp_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      disp_valid_q <= disp_valid;
      res_credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    fill_ref_q  <= fill_ref;
    fill_slot_q <= fill_slot;
    fill_data_q <= fill_data;
    disp_data_q <= disp_data;
  end

  // ---------------------------------------------------------------------------
  // Descriptor buffer and fill queue
  // ---------------------------------------------------------------------------

  // One entry a fill credit; the top starts with the same count
  localparam int FILL_ENTRIES = 6;
  localparam int FILL_INDEX   = $clog2(FILL_ENTRIES);

  logic                               take;
  logic                               head_ready;
  logic [419:0]                       head_mesh;
  logic [41:0]                        head_control;
  logic [15:0]                        written_a;
  logic [15:0]                        written_b;
  logic [1:0][7:0]                    write_grant;
  logic [1:0][7:0]                    write_pending;
  logic [1:0][7:0][FILL_INDEX-1:0]    write_entry;
  logic [1:0][7:0][6:0]               write_slot;
  logic [FILL_ENTRIES-1:0][7:0][63:0] entry_word;
  logic                               force_write;

  mci_part_desc_buffer u_desc_buffer (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .disp_valid      (disp_valid_q),
    .disp_data       (disp_data_q),
    .written_a       (written_a),
    .written_b       (written_b),
    .take            (take),
    .head_ready      (head_ready),
    .head_mesh       (head_mesh),
    .head_control    (head_control),
    .disp_credit     (disp_credit)
  );

  mci_part_fill_queue #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_queue (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid_q),
    .fill_ref      (fill_ref_q),
    .fill_slot     (fill_slot_q),
    .fill_data     (fill_data_q),
    .write_grant   (write_grant),
    .write_pending (write_pending),
    .write_entry   (write_entry),
    .write_slot    (write_slot),
    .entry_word    (entry_word),
    .force_write   (force_write),
    .written_a     (written_a),
    .written_b     (written_b),
    .fill_credit   (fill_credit)
  );

  // ---------------------------------------------------------------------------
  // R0 to R1b positions
  // ---------------------------------------------------------------------------

  logic                       hold;
  logic                       position_valid;
  logic [1:0][1:0][1:0][19:0] position;
  logic [12:0]                position_x_max;
  logic [12:0]                position_y_max;
  logic [7:0]                 position_weight;
  logic                       position_last;

  mci_part_raster u_raster (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .hold            (hold),
    .head_ready      (head_ready),
    .head_mesh       (head_mesh),
    .head_control    (head_control),
    .take            (take),
    .position_valid  (position_valid),
    .position        (position),
    .position_x_max  (position_x_max),
    .position_y_max  (position_y_max),
    .position_weight (position_weight),
    .position_last   (position_last)
  );

  // ---------------------------------------------------------------------------
  // A0 footprints and A1 issue
  // ---------------------------------------------------------------------------

  logic                      pop;
  logic                      main_valid;
  logic [1:0][1:0][7:0]      main_mask;
  logic [1:0][1:0][7:0][6:0] main_word;
  logic [1:0][1:0][3:0][2:0] main_bank;
  logic [1:0][1:0][1:0]      main_half;
  logic [1:0][1:0][3:0]      main_fraction_x;
  logic [1:0][1:0][3:0]      main_fraction_y;
  logic [7:0]                main_weight;
  logic                      main_last;

  mci_part_footprint u_footprint (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .position_valid  (position_valid),
    .position        (position),
    .position_x_max  (position_x_max),
    .position_y_max  (position_y_max),
    .position_weight (position_weight),
    .position_last   (position_last),
    .pop             (pop),
    .hold            (hold),
    .main_valid      (main_valid),
    .main_mask       (main_mask),
    .main_word       (main_word),
    .main_bank       (main_bank),
    .main_half       (main_half),
    .main_fraction_x (main_fraction_x),
    .main_fraction_y (main_fraction_y),
    .main_weight     (main_weight),
    .main_last       (main_last)
  );

  logic [1:0][7:0]                 bank_enable;
  logic [1:0][7:0]                 bank_write;
  logic [1:0][7:0][6:0]            bank_address;
  logic [1:0][7:0][FILL_INDEX-1:0] bank_entry;
  logic                            read_first;
  logic                            read_replay;
  logic                            read_complete;
  logic [1:0][7:0]                 read_deferred;
  logic [1:0][1:0][3:0][2:0]       read_bank;
  logic [1:0][1:0][1:0]            read_half;
  logic [1:0][1:0][3:0]            read_fraction_x;
  logic [1:0][1:0][3:0]            read_fraction_y;
  logic [7:0]                      read_weight;
  logic                            read_last;

  mci_part_issue #(
    .FILL_ENTRIES (FILL_ENTRIES)
  ) u_issue (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .main_valid      (main_valid),
    .main_mask       (main_mask),
    .main_word       (main_word),
    .main_bank       (main_bank),
    .main_half       (main_half),
    .main_fraction_x (main_fraction_x),
    .main_fraction_y (main_fraction_y),
    .main_weight     (main_weight),
    .main_last       (main_last),
    .result_credit   (res_credit_q),
    .force_write     (force_write),
    .write_pending   (write_pending),
    .write_entry     (write_entry),
    .write_slot      (write_slot),
    .pop             (pop),
    .write_grant     (write_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_entry      (bank_entry),
    .read_first      (read_first),
    .read_replay     (read_replay),
    .read_complete   (read_complete),
    .read_deferred   (read_deferred),
    .read_bank       (read_bank),
    .read_half       (read_half),
    .read_fraction_x (read_fraction_x),
    .read_fraction_y (read_fraction_y),
    .read_weight     (read_weight),
    .read_last       (read_last)
  );

  // ---------------------------------------------------------------------------
  // M0 tile caches
  // ---------------------------------------------------------------------------

  logic [1:0][7:0][63:0] bank_data;

  mci_part_cache #(
    .FILL_ENTRIES (FILL_ENTRIES)
  ) u_cache_a (
    .clk          (clk_core),
    .bank_enable  (bank_enable[0]),
    .bank_write   (bank_write[0]),
    .bank_address (bank_address[0]),
    .bank_entry   (bank_entry[0]),
    .entry_word   (entry_word),
    .bank_data    (bank_data[0])
  );

  mci_part_cache #(
    .FILL_ENTRIES (FILL_ENTRIES)
  ) u_cache_b (
    .clk          (clk_core),
    .bank_enable  (bank_enable[1]),
    .bank_write   (bank_write[1]),
    .bank_address (bank_address[1]),
    .bank_entry   (bank_entry[1]),
    .entry_word   (entry_word),
    .bank_data    (bank_data[1])
  );

  // ---------------------------------------------------------------------------
  // M1 texel select and B0 to B3 blend
  // ---------------------------------------------------------------------------

  logic                       texel_valid;
  logic [1:0][1:0][3:0][29:0] texel;
  logic [1:0][1:0][3:0]       texel_fraction_x;
  logic [1:0][1:0][3:0]       texel_fraction_y;
  logic [7:0]                 texel_weight;
  logic                       texel_last;

  mci_part_select u_select (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .bank_data        (bank_data),
    .read_first       (read_first),
    .read_replay      (read_replay),
    .read_complete    (read_complete),
    .read_deferred    (read_deferred),
    .read_bank        (read_bank),
    .read_half        (read_half),
    .read_fraction_x  (read_fraction_x),
    .read_fraction_y  (read_fraction_y),
    .read_weight      (read_weight),
    .read_last        (read_last),
    .texel_valid      (texel_valid),
    .texel            (texel),
    .texel_fraction_x (texel_fraction_x),
    .texel_fraction_y (texel_fraction_y),
    .texel_weight     (texel_weight),
    .texel_last       (texel_last)
  );

  mci_part_blend u_blend (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .texel_valid      (texel_valid),
    .texel            (texel),
    .texel_fraction_x (texel_fraction_x),
    .texel_fraction_y (texel_fraction_y),
    .texel_weight     (texel_weight),
    .texel_last       (texel_last),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_last         (res_last)
  );

endmodule
