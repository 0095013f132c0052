// -----------------------------------------------------------------------------
// mci_write_lane.sv  Result FIFO and row addresses of one partition
// -----------------------------------------------------------------------------

module mci_write_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic [25:0]  out_base,
  input  logic [17:0]  out_stride,
  input  logic [19:0]  out_stride_x3,

  input  logic         res_valid,
  input  logic [63:0]  res_data,
  input  logic         res_last,
  output logic         res_credit,

  input  logic         blk_valid,
  input  logic [8:0]   blk_col,
  input  logic [8:0]   blk_row,
  input  logic [3:0]   blk_row_first,
  input  logic [3:0]   blk_row_last,
  output logic         blk_ready,
  output logic         blk_done,

  output logic         row_ready,
  output logic         row_pressure,
  output logic [25:0]  row_address,
  output logic [255:0] beat_data,
  input  logic         pop_first,
  input  logic         pop_second
);

  // Addresses here are in 64-byte units (byte address bits 31:6).

  typedef enum logic [1:0] {
    ADDRESS_IDLE,
    ADDRESS_OFFSET,
    ADDRESS_SUM,
    ADDRESS_READY
  } address_state_t;

  typedef struct packed {
    logic [8:0] col;
    logic [8:0] row;
    logic [3:0] row_first;
    logic [3:0] row_last;
  } record_t;

  logic         res_valid_q;
  logic [63:0]  res_data_q;
  logic         res_last_q;

  logic [23:0]  pair_clk;
  logic [23:0]  pair_enable;
  logic [1535:0] pair_q;
  logic [2047:0] pair_padded;
  logic [4:0]   pair_write_index;
  logic [2:0]   beat_index;
  logic         beat_pop;
  logic [4:0]   pair_count;
  logic [4:0]   pair_count_in;
  logic [4:0]   credit_pending;
  logic [4:0]   credit_left;
  logic         credit_send;
  logic         row_complete;

  logic [7:0]   record_clk;
  logic [7:0]   record_enable;
  logic [207:0] record_q;
  record_t      head;
  logic [2:0]   record_write_index;
  logic [2:0]   record_read_index;
  logic [3:0]   record_count;
  logic [3:0]   record_count_next;
  logic         record_pop;

  address_state_t state;
  logic [17:0]  stride;
  logic [8:0]   head_col;
  logic [3:0]   head_first;
  logic [8:0]   tracked_row;
  logic [25:0]  row_base;
  logic [25:0]  next_row_base;
  logic [25:0]  partial_base;
  logic [21:0]  partial_offset;
  logic [19:0]  offset_low;
  logic [19:0]  offset_high;
  logic [3:0]   row_index;
  logic         row_end;

  // ---------------------------------------------------------------------------
  // Result capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_last_q  <= 1'b0;
      blk_done    <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
      res_last_q  <= res_last;
      blk_done    <= res_valid_q && res_last_q;
    end
  end

  always_ff @(posedge clk) begin
    res_data_q <= res_data;
  end

  // ---------------------------------------------------------------------------
  // Pair FIFO
  // ---------------------------------------------------------------------------

  // Rows are whole multiples of 8 pairs, so a beat always starts at an entry
  // that is a multiple of 4 and the read side is a 6-to-1 select.
  for (genvar entry = 0; entry < 24; entry++) begin : g_pair
    assign pair_enable[entry] = res_valid_q && pair_write_index == entry;

    mci_clock_gate u_gate (
      .clk     (clk),
      .enable  (pair_enable[entry]),
      .scan_en (scan_en),
      .gclk    (pair_clk[entry])
    );

    logic [63:0] pair;

    always_ff @(posedge pair_clk[entry]) begin
      pair <= res_data_q;
    end

    assign pair_q[64*entry +: 64] = pair;
  end

  // The counter wraps at 5, so indexes 6 and 7 never occur; the store is
  // padded to eight beats so that they read zero rather than past its end.
  assign pair_padded = {512'd0, pair_q};
  assign beat_data   = pair_padded[256*beat_index +: 256];

  // A first beat can be taken in the cycle that the channel's ready rises,
  // so the counters add first and let the pop select last.
  assign beat_pop      = pop_first || pop_second;
  assign pair_count_in = pair_count + {4'd0, res_valid_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write_index <= '0;
      beat_index       <= '0;
      pair_count       <= '0;
    end else begin
      if (res_valid_q) begin
        pair_write_index <= (pair_write_index == 5'd23) ? 5'd0 : pair_write_index + 5'd1;
      end
      if (beat_pop) begin
        beat_index <= (beat_index == 3'd5) ? 3'd0 : beat_index + 3'd1;
      end
      pair_count <= beat_pop ? pair_count_in - 5'd4 : pair_count_in;
    end
  end

  assign row_pressure = pair_count >= 5'd20;

  // Credit return, one pulse a cycle for each pair taken out
  assign credit_send = credit_pending != 5'd0 || beat_pop;
  assign credit_left = credit_pending - {4'd0, credit_pending != 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      res_credit     <= 1'b0;
    end else begin
      res_credit     <= credit_send;
      credit_pending <= beat_pop ? credit_pending + 5'd3 : credit_left;
    end
  end

  // ---------------------------------------------------------------------------
  // Record FIFO
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < 8; entry++) begin : g_record
    assign record_enable[entry] = blk_valid && record_write_index == entry;

    mci_clock_gate u_gate (
      .clk     (clk),
      .enable  (record_enable[entry]),
      .scan_en (scan_en),
      .gclk    (record_clk[entry])
    );

    record_t record;

    always_ff @(posedge record_clk[entry]) begin
      record <= {blk_col, blk_row, blk_row_first, blk_row_last};
    end

    assign record_q[26*entry +: 26] = record;
  end

  assign head              = record_q[26*record_read_index +: 26];
  assign record_count_next = record_count + {3'd0, blk_valid} - {3'd0, record_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_index <= '0;
      record_read_index  <= '0;
      record_count       <= '0;
      blk_ready          <= 1'b0;
    end else begin
      if (blk_valid) begin
        record_write_index <= record_write_index + 3'd1;
      end
      if (record_pop) begin
        record_read_index <= record_read_index + 3'd1;
      end
      record_count <= record_count_next;
      blk_ready    <= record_count_next != 4'd8;
    end
  end

  // ---------------------------------------------------------------------------
  // Row addresses
  // ---------------------------------------------------------------------------

  // The cell row of a partition's descriptors never decreases within a
  // frame, so the base of the current cell row is stepped by 16 strides
  // instead of multiplied.
  always_ff @(posedge clk) begin
    stride <= out_stride;
  end

  always_comb begin
    case (head_first[1:0])
      2'd0:    offset_low = 20'd0;
      2'd1:    offset_low = {2'd0, stride};
      2'd2:    offset_low = {1'b0, stride, 1'b0};
      default: offset_low = out_stride_x3;
    endcase
    case (head_first[3:2])
      2'd0:    offset_high = 20'd0;
      2'd1:    offset_high = {2'd0, stride};
      2'd2:    offset_high = {1'b0, stride, 1'b0};
      default: offset_high = out_stride_x3;
    endcase
  end

  assign row_end    = pop_second;
  assign record_pop = row_end && row_index == head.row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= ADDRESS_IDLE;
      tracked_row   <= '0;
      row_base      <= '0;
      next_row_base <= '0;
    end else if (frame_start) begin
      state         <= ADDRESS_IDLE;
      tracked_row   <= '0;
      row_base      <= out_base;
      next_row_base <= out_base + {4'd0, out_stride, 4'd0};
    end else begin
      case (state)
        ADDRESS_IDLE: begin
          if (record_count != 4'd0) begin
            if (head.row != tracked_row) begin
              tracked_row   <= tracked_row + 9'd1;
              row_base      <= next_row_base;
              next_row_base <= next_row_base + {4'd0, stride, 4'd0};
            end else begin
              state <= ADDRESS_OFFSET;
            end
          end
        end
        ADDRESS_OFFSET: begin
          state <= ADDRESS_SUM;
        end
        ADDRESS_SUM: begin
          state <= ADDRESS_READY;
        end
        ADDRESS_READY: begin
          if (record_pop) begin
            state <= ADDRESS_IDLE;
          end
        end
        default: begin
          state <= ADDRESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ADDRESS_IDLE) begin
      head_col   <= head.col;
      head_first <= head.row_first;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ADDRESS_OFFSET) begin
      partial_base   <= row_base + {17'd0, head_col};
      partial_offset <= {2'd0, offset_low} + {offset_high, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (state == ADDRESS_SUM) begin
      row_address <= partial_base + {4'd0, partial_offset};
      row_index   <= head_first;
    end else if (row_end) begin
      row_address <= row_address + {8'd0, stride};
      row_index   <= row_index + 4'd1;
    end
  end

  // A row counts as ready while its eighth pair is being written, because
  // the candidate register adds a cycle before the row can move.
  assign row_complete = pair_count >= 5'd8 || (pair_count == 5'd7 && res_valid_q);
  assign row_ready    = state == ADDRESS_READY && row_complete && !beat_index[0];

endmodule
