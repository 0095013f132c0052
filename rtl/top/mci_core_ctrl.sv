// -----------------------------------------------------------------------------
// mci_core_ctrl.sv  Core control, status and counters
// -----------------------------------------------------------------------------

module mci_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [12:0] reg_width,
  input  logic [12:0] reg_height,
  input  logic [7:0]  reg_phase,
  input  logic [31:0] reg_ref_a_base,
  input  logic [23:0] reg_ref_a_stride,
  input  logic [31:0] reg_ref_b_base,
  input  logic [23:0] reg_ref_b_stride,
  input  logic [31:0] reg_out_base,
  input  logic [23:0] reg_out_stride,
  input  logic        reg_stop,

  input  logic        core_req,
  input  logic        core_start,
  input  logic [3:0]  core_index,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_error,

  output logic [12:0] cfg_width,
  output logic [12:0] cfg_height,
  output logic [7:0]  cfg_phase,
  output logic [31:0] cfg_ref_a_base,
  output logic [23:0] cfg_ref_a_stride,
  output logic [31:0] cfg_ref_b_base,
  output logic [23:0] cfg_ref_b_stride,
  output logic [31:0] cfg_out_base,
  output logic [23:0] cfg_out_stride,
  output logic        frame_start,
  output logic        frame_busy,
  output logic        stop,

  input  logic        rd_idle,
  input  logic        wr_idle,
  input  logic        frame_done,
  input  logic        cnt_clamp,
  input  logic        cnt_band,
  input  logic        cnt_error,
  input  logic        cnt_error_b
);

  localparam logic [3:0] INDEX_STATUS      = 4'd1;
  localparam logic [3:0] INDEX_CLAMP_COUNT = 4'd10;
  localparam logic [3:0] INDEX_BAND_COUNT  = 4'd11;
  localparam logic [3:0] INDEX_ERROR_COUNT = 4'd12;
  localparam logic [3:0] INDEX_FRAME_COUNT = 4'd13;

  logic        req_sync;
  logic        access;
  logic        busy_q;
  logic        done_q;
  logic        idle_q;
  logic        clamp_q;
  logic        band_q;
  logic        error_front_q;
  logic        error_write_q;
  logic        frame_done_q;
  logic [31:0] clamp_count;
  logic [31:0] band_count;
  logic [31:0] error_count;
  logic [31:0] frame_count;
  logic [1:0]  error_step;
  logic [31:0] read_value;

  mci_sync2 u_req_sync (
    .clk (clk),
    .d   (core_req),
    .q   (req_sync)
  );

  mci_sync2 u_stop_sync (
    .clk (clk),
    .d   (reg_stop),
    .q   (stop)
  );

  // ---------------------------------------------------------------------------
  // Handshake and start
  // ---------------------------------------------------------------------------

  // The register values are sampled only while the synchronized request is
  // high, when the APB side holds them stable.
  assign access = req_sync && !core_ack;

  // An APB reset clears the registers and drops the request on one clk_apb
  // edge, so a copy taken near it may be partly cleared. The frame starts
  // only if the request is still seen three cycles after the copy, which is
  // longer than the synchronizer's delay.
  logic [1:0] start_wait;

  always_comb begin
    case (core_index)
      INDEX_STATUS:      read_value = {29'd0, done_q, idle_q, busy_q};
      INDEX_CLAMP_COUNT: read_value = clamp_count;
      INDEX_BAND_COUNT:  read_value = band_count;
      INDEX_ERROR_COUNT: read_value = error_count;
      INDEX_FRAME_COUNT: read_value = frame_count;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack    <= 1'b0;
      core_rdata  <= '0;
      core_error  <= 1'b0;
      frame_start <= 1'b0;
      busy_q      <= 1'b0;
      done_q      <= 1'b0;
      start_wait  <= 2'd0;
    end else begin
      frame_start <= 1'b0;

      if (access) begin
        core_ack <= 1'b1;
        if (core_start) begin
          core_rdata <= '0;
          core_error <= busy_q;
        end else begin
          core_rdata <= read_value;
          core_error <= 1'b0;
        end
      end else if (!req_sync) begin
        core_ack <= 1'b0;
      end

      if (start_wait != 2'd0 && !req_sync) begin
        start_wait <= 2'd0;
      end else if (start_wait == 2'd1) begin
        start_wait  <= 2'd0;
        frame_start <= 1'b1;
        busy_q      <= 1'b1;
        done_q      <= 1'b0;
      end else if (start_wait != 2'd0) begin
        start_wait <= start_wait - 2'd1;
      end else if (access && core_start && !busy_q) begin
        start_wait <= 2'd3;
      end else if (frame_done_q) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // Configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width        <= '0;
      cfg_height       <= '0;
      cfg_phase        <= '0;
      cfg_ref_a_base   <= '0;
      cfg_ref_a_stride <= '0;
      cfg_ref_b_base   <= '0;
      cfg_ref_b_stride <= '0;
      cfg_out_base     <= '0;
      cfg_out_stride   <= '0;
    end else if (access && core_start && !busy_q) begin
      cfg_width        <= reg_width;
      cfg_height       <= reg_height;
      cfg_phase        <= reg_phase;
      cfg_ref_a_base   <= reg_ref_a_base;
      cfg_ref_a_stride <= reg_ref_a_stride;
      cfg_ref_b_base   <= reg_ref_b_base;
      cfg_ref_b_stride <= reg_ref_b_stride;
      cfg_out_base     <= reg_out_base;
      cfg_out_stride   <= reg_out_stride;
    end
  end

  assign frame_busy = busy_q;

  // ---------------------------------------------------------------------------
  // Event capture and counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q        <= 1'b0;
      clamp_q       <= 1'b0;
      band_q        <= 1'b0;
      error_front_q <= 1'b0;
      error_write_q <= 1'b0;
      frame_done_q  <= 1'b0;
    end else begin
      idle_q        <= rd_idle && wr_idle;
      clamp_q       <= cnt_clamp;
      band_q        <= cnt_band;
      error_front_q <= cnt_error;
      error_write_q <= cnt_error_b;
      frame_done_q  <= frame_done;
    end
  end

  assign error_step = {1'b0, error_front_q} + {1'b0, error_write_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_count <= '0;
      band_count  <= '0;
      error_count <= '0;
      frame_count <= '0;
    end else begin
      clamp_count <= clamp_count + {31'd0, clamp_q};
      band_count  <= band_count + {31'd0, band_q};
      error_count <= error_count + {30'd0, error_step};
      frame_count <= frame_count + {31'd0, frame_done_q};
    end
  end

endmodule
