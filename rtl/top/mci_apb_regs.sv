// -----------------------------------------------------------------------------
// mci_apb_regs.sv  APB slave and configuration registers
// -----------------------------------------------------------------------------

module mci_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [12:0] reg_width,
  output logic [12:0] reg_height,
  output logic [7:0]  reg_phase,
  output logic [31:0] reg_ref_a_base,
  output logic [23:0] reg_ref_a_stride,
  output logic [31:0] reg_ref_b_base,
  output logic [23:0] reg_ref_b_stride,
  output logic [31:0] reg_out_base,
  output logic [23:0] reg_out_stride,
  output logic        reg_stop,

  output logic        core_req,
  output logic        core_start,
  output logic [3:0]  core_index,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // ---------------------------------------------------------------------------
  // Register word indexes
  // ---------------------------------------------------------------------------

  localparam logic [9:0] INDEX_CTRL         = 10'd0;
  localparam logic [9:0] INDEX_STATUS       = 10'd1;
  localparam logic [9:0] INDEX_FRAME_SIZE   = 10'd2;
  localparam logic [9:0] INDEX_PHASE        = 10'd3;
  localparam logic [9:0] INDEX_REF_A_BASE   = 10'd4;
  localparam logic [9:0] INDEX_REF_A_STRIDE = 10'd5;
  localparam logic [9:0] INDEX_REF_B_BASE   = 10'd6;
  localparam logic [9:0] INDEX_REF_B_STRIDE = 10'd7;
  localparam logic [9:0] INDEX_OUT_BASE     = 10'd8;
  localparam logic [9:0] INDEX_OUT_STRIDE   = 10'd9;
  localparam logic [9:0] INDEX_CLAMP_COUNT  = 10'd10;
  localparam logic [9:0] INDEX_FRAME_COUNT  = 10'd13;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_REQUEST
  } access_state_t;

  access_state_t state;

  logic [12:0] width_q;
  logic [12:0] height_q;
  logic [7:0]  phase_q;
  logic [25:0] ref_a_base_q;
  logic [17:0] ref_a_stride_q;
  logic [25:0] ref_b_base_q;
  logic [17:0] ref_b_stride_q;
  logic [25:0] out_base_q;
  logic [17:0] out_stride_q;
  logic        stop_q;

  logic        ack_sync;
  logic [9:0]  word;
  logic        access_start;
  logic        is_counter;
  logic        is_core_read;
  logic        is_start;
  logic        is_mapped;
  logic        core_access;
  logic        local_write;
  logic [31:0] local_rdata;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        ready_next;

  mci_sync2 u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode, access phase
  // ---------------------------------------------------------------------------

  assign word         = apb_paddr[11:2];
  // An access is decoded in the first cycle of its access phase, and
  // apb_pready rises a cycle later at the earliest
  assign access_start = apb_psel && apb_penable && !apb_pready && state == ACCESS_IDLE && rst_n;
  assign is_counter   = word >= INDEX_CLAMP_COUNT && word <= INDEX_FRAME_COUNT;
  assign is_mapped    = word <= INDEX_FRAME_COUNT;
  assign is_core_read = !apb_pwrite && (word == INDEX_STATUS || is_counter);
  assign is_start     = apb_pwrite && word == INDEX_CTRL && apb_pwdata[0];
  assign core_access  = is_core_read || is_start;
  assign local_write  = access_start && apb_pwrite && is_mapped;

  always_comb begin
    local_rdata = 32'd0;
    case (word)
      INDEX_CTRL:         local_rdata = {30'd0, stop_q, 1'b0};
      INDEX_FRAME_SIZE:   local_rdata = {3'd0, height_q, 3'd0, width_q};
      INDEX_PHASE:        local_rdata = {24'd0, phase_q};
      INDEX_REF_A_BASE:   local_rdata = {ref_a_base_q, 6'd0};
      INDEX_REF_A_STRIDE: local_rdata = {8'd0, ref_a_stride_q, 6'd0};
      INDEX_REF_B_BASE:   local_rdata = {ref_b_base_q, 6'd0};
      INDEX_REF_B_STRIDE: local_rdata = {8'd0, ref_b_stride_q, 6'd0};
      INDEX_OUT_BASE:     local_rdata = {out_base_q, 6'd0};
      INDEX_OUT_STRIDE:   local_rdata = {8'd0, out_stride_q, 6'd0};
      default:            local_rdata = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_q        <= '0;
      height_q       <= '0;
      phase_q        <= '0;
      ref_a_base_q   <= '0;
      ref_a_stride_q <= '0;
      ref_b_base_q   <= '0;
      ref_b_stride_q <= '0;
      out_base_q     <= '0;
      out_stride_q   <= '0;
      stop_q         <= 1'b0;
    end else if (local_write) begin
      case (word)
        INDEX_CTRL: begin
          stop_q <= apb_pwdata[1];
        end
        INDEX_FRAME_SIZE: begin
          width_q  <= apb_pwdata[12:0];
          height_q <= apb_pwdata[28:16];
        end
        INDEX_PHASE:        phase_q        <= apb_pwdata[7:0];
        INDEX_REF_A_BASE:   ref_a_base_q   <= apb_pwdata[31:6];
        INDEX_REF_A_STRIDE: ref_a_stride_q <= apb_pwdata[23:6];
        INDEX_REF_B_BASE:   ref_b_base_q   <= apb_pwdata[31:6];
        INDEX_REF_B_STRIDE: ref_b_stride_q <= apb_pwdata[23:6];
        INDEX_OUT_BASE:     out_base_q     <= apb_pwdata[31:6];
        INDEX_OUT_STRIDE:   out_stride_q   <= apb_pwdata[23:6];
        default: begin
        end
      endcase
    end
  end

  assign reg_width        = width_q;
  assign reg_height       = height_q;
  assign reg_phase        = phase_q;
  assign reg_ref_a_base   = {ref_a_base_q, 6'd0};
  assign reg_ref_a_stride = {ref_a_stride_q, 6'd0};
  assign reg_ref_b_base   = {ref_b_base_q, 6'd0};
  assign reg_ref_b_stride = {ref_b_stride_q, 6'd0};
  assign reg_out_base     = {out_base_q, 6'd0};
  assign reg_out_stride   = {out_stride_q, 6'd0};
  assign reg_stop         = stop_q;

  // ---------------------------------------------------------------------------
  // Core handshake
  // ---------------------------------------------------------------------------

  // A core-side access raises the request only after the acknowledge of the
  // previous one has fallen. A start always waits one cycle, so STOP, written
  // when the access is decoded, reaches the core a cycle ahead of it. While the core
  // is in reset, such an access ends at once with an error, and one in
  // progress is abandoned.
  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    case (state)
      ACCESS_IDLE: begin
        if (access_start) begin
          if (!is_mapped) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else if (core_access && !core_rst_n) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else if (!core_access) begin
            respond      = 1'b1;
            respond_data = apb_pwrite ? 32'd0 : local_rdata;
          end
        end
      end
      ACCESS_WAIT,
      ACCESS_REQUEST: begin
        if (!core_rst_n) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end else if (state == ACCESS_REQUEST && ack_sync) begin
          respond       = 1'b1;
          respond_error = core_error;
          respond_data  = core_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= ACCESS_IDLE;
      core_req   <= 1'b0;
      core_start <= 1'b0;
      core_index <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (access_start && is_mapped && core_access && core_rst_n) begin
            core_start <= is_start;
            core_index <= word[3:0];
            if (ack_sync || is_start) begin
              state <= ACCESS_WAIT;
            end else begin
              state    <= ACCESS_REQUEST;
              core_req <= 1'b1;
            end
          end
        end
        ACCESS_WAIT: begin
          if (!core_rst_n) begin
            state <= ACCESS_IDLE;
          end else if (!ack_sync) begin
            state    <= ACCESS_REQUEST;
            core_req <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (respond) begin
            state    <= ACCESS_IDLE;
            core_req <= 1'b0;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------

  // No access completes while the register logic is still in reset
  assign ready_next = respond && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= respond && respond_error;
      if (respond) begin
        apb_prdata <= respond_data;
      end
    end
  end

  mci_hs_flop u_pready (
    .clk     (clk),
    .arst_n  (arst_n),
    .scan_en (scan_en),
    .scan_in (1'b0),
    .d       (ready_next),
    .q       (apb_pready)
  );

endmodule
