// -----------------------------------------------------------------------------
// mci_setup.sv  Triangle setup, boxes, bands and clamp
// -----------------------------------------------------------------------------

module mci_setup (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic [7:0]   cfg_phase,
  input  logic         frame_start,

  input  logic [8:0]   rows_received,
  output logic [8:0]   rows_done,

  output logic         store_read,
  output logic [8:0]   store_column,
  output logic         store_row_parity,
  input  logic [63:0]  node00,
  input  logic [63:0]  node10,
  input  logic [63:0]  node01,
  input  logic [63:0]  node11,

  output logic         slot_write,
  output logic [2:0]   slot_write_word,
  output logic [63:0]  slot_write_data,
  input  logic         slot_write_grant,

  input  logic [3:0]   emit_ready,
  output logic         emit_valid,
  output logic [1:0]   emit_part,
  output logic [7:0]   emit_weight,
  output logic [3:0]   emit_row_first,
  output logic [3:0]   emit_row_last,
  output logic [8:0]   emit_column,
  output logic [8:0]   emit_row,
  output logic [8:0]   emit_a_column_lo,
  output logic [8:0]   emit_a_column_hi,
  output logic [12:0]  emit_a_row_lo,
  output logic [12:0]  emit_a_row_hi,
  output logic [8:0]   emit_b_column_lo,
  output logic [8:0]   emit_b_column_hi,
  output logic [12:0]  emit_b_row_lo,
  output logic [12:0]  emit_b_row_hi,

  output logic         cnt_clamp,
  output logic         cnt_band
);

  // ---------------------------------------------------------------------------
  // Sequencer state
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE,
    S_ROW_WAIT,
    S_READ,
    S_WARP,
    S_CELL_WAIT,
    S_DECIDE,
    S_BAND_CHECK,
    S_BAND_CHECK_WAIT,
    S_BAND_BOX,
    S_CLAMP,
    S_CORNER_BOX,
    S_BOX_WAIT,
    S_EMIT,
    S_SLOT_WRITE
  } state_t;

  typedef enum logic [1:0] {
    MODE_CELL,
    MODE_BAND,
    MODE_CLAMP
  } mode_t;

  state_t      state;
  mode_t       mode;

  logic [8:0]  cell_columns;
  logic [8:0]  cell_rows;
  logic [10:0] three_quarters;
  logic [8:0]  partition_start [5];
  logic [8:0]  last_offset;
  logic [12:0] x_max;
  logic [12:0] y_max;

  logic [8:0]  cell_row;
  logic [8:0]  cell_column;
  logic [8:0]  column_offset;
  logic [1:0]  partition;
  logic        row_last_cell;
  logic        cell_present;
  logic [1:0]  next_partition;
  logic [8:0]  next_offset;

  logic [2:0]  issue_index;
  logic        slot_last_word;
  logic [3:0]  band;
  logic [5:0]  result_count;
  logic        all_bands_fit;
  logic        cell_fit_a;
  logic        cell_fit_b;

  assign cell_columns  = cfg_width[12:4];
  assign cell_rows     = cfg_height[12:4];
  assign x_max         = cfg_width - 13'd1;
  assign y_max         = cfg_height - 13'd1;

  // Partition p owns cell columns p CW / 4 to (p + 1) CW / 4 - 1. Partition
  // 3 owns the most, so the row ends with one of its cells.
  assign three_quarters     = {2'd0, cell_columns} + {1'b0, cell_columns, 1'b0};
  assign partition_start[0] = 9'd0;
  assign partition_start[1] = {2'd0, cell_columns[8:2]};
  assign partition_start[2] = {1'b0, cell_columns[8:1]};
  assign partition_start[3] = 9'(three_quarters >> 2);
  assign partition_start[4] = cell_columns;
  assign last_offset        = cell_columns - partition_start[3] - 9'd1;

  assign row_last_cell = (partition == 2'd3) && (column_offset == last_offset);
  assign cell_present  = (cell_column < partition_start[{1'b0, partition} + 3'd1]);

  // Next cell in the order (column offset, partition)
  assign next_partition = partition + 2'd1;
  assign next_offset    = (partition == 2'd3) ? column_offset + 9'd1 : column_offset;

  // ---------------------------------------------------------------------------
  // Warped corners, origin and offsets per reference
  // ---------------------------------------------------------------------------

  logic signed [20:0] origin_x [2];
  logic signed [20:0] origin_y [2];
  logic signed [19:0] right_x  [2];
  logic signed [19:0] right_y  [2];
  logic signed [19:0] lower_x  [2];
  logic signed [19:0] lower_y  [2];
  logic signed [19:0] far_x    [2];
  logic signed [19:0] far_y    [2];

  logic [7:0]  confidence;
  logic [11:0] weight_low;
  logic [11:0] weight_high;
  logic [7:0]  confidence_q;
  logic [7:0]  weight_b;

  // ---------------------------------------------------------------------------
  // Node read and warp issue
  // ---------------------------------------------------------------------------

  logic        warp_valid;
  logic        warp_ref;
  logic [1:0]  warp_node_index;
  logic [55:0] warp_node;

  logic        warp_out_valid;
  logic [2:0]  warp_out_tag;
  logic signed [20:0] warp_out_x;
  logic signed [20:0] warp_out_y;

  assign store_read       = (state == S_READ) || (state == S_WARP);
  assign store_column     = cell_column;
  assign store_row_parity = cell_row[0];

  assign warp_valid      = (state == S_WARP);
  assign warp_ref        = issue_index[2];
  assign warp_node_index = issue_index[1:0];

  always_comb begin
    case (warp_node_index)
      2'd0:    warp_node = node00[55:0];
      2'd1:    warp_node = node10[55:0];
      2'd2:    warp_node = node01[55:0];
      default: warp_node = node11[55:0];
    endcase
  end

  mci_warp u_warp (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase     (cfg_phase),
    .in_valid  (warp_valid),
    .in_tag    (issue_index),
    .in_ref    (warp_ref),
    .in_node   (warp_node),
    .in_column (cell_column + {8'd0, warp_node_index[0]}),
    .in_row    (cell_row + {8'd0, warp_node_index[1]}),
    .out_valid (warp_out_valid),
    .out_tag   (warp_out_tag),
    .out_x     (warp_out_x),
    .out_y     (warp_out_y)
  );

  // Corner registers
  logic               result_ref;
  logic [1:0]         result_node;
  logic signed [19:0] offset_x;
  logic signed [19:0] offset_y;

  assign result_ref  = warp_out_tag[2];
  assign result_node = warp_out_tag[1:0];
  assign offset_x    = 20'(warp_out_x - origin_x[result_ref]);
  assign offset_y    = 20'(warp_out_y - origin_y[result_ref]);

  function automatic logic signed [19:0] limit_spread(input logic signed [19:0] value, input logic signed [19:0] limit);
    if (value > limit) begin
      return limit;
    end else if (value < -limit) begin
      return -limit;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (warp_out_valid) begin
      case (result_node)
        2'd0: begin
          origin_x[result_ref] <= warp_out_x;
          origin_y[result_ref] <= warp_out_y;
        end
        2'd1: begin
          right_x[result_ref] <= offset_x;
          right_y[result_ref] <= offset_y;
        end
        2'd2: begin
          lower_x[result_ref] <= offset_x;
          lower_y[result_ref] <= offset_y;
        end
        default: begin
          far_x[result_ref] <= offset_x;
          far_y[result_ref] <= offset_y;
        end
      endcase
    end else if (state == S_CLAMP) begin
      // Spread limits of 15 pixels in x and 11 in y, in 1/64 pixel
      for (int r = 0; r < 2; r++) begin
        if (r == 0 ? !cell_fit_a : !cell_fit_b) begin
          right_x[r] <= limit_spread(right_x[r], 20'sd960);
          right_y[r] <= limit_spread(right_y[r], 20'sd704);
          lower_x[r] <= limit_spread(lower_x[r], 20'sd960);
          lower_y[r] <= limit_spread(lower_y[r], 20'sd704);
          far_x[r]   <= limit_spread(far_x[r], 20'sd960);
          far_y[r]   <= limit_spread(far_y[r], 20'sd704);
        end
      end
    end
  end

  // Confidence and temporal weight
  function automatic logic [7:0] min_byte(input logic [7:0] first, input logic [7:0] second);
    return (first < second) ? first : second;
  endfunction

  assign confidence = min_byte(min_byte(node00[63:56], node10[63:56]), min_byte(node01[63:56], node11[63:56]));

  always_ff @(posedge clk) begin
    if (state == S_WARP && issue_index == 3'd0) begin
      confidence_q <= confidence;
    end
    if (state == S_WARP && issue_index == 3'd1) begin
      weight_low  <= cfg_phase * confidence_q[3:0];
      weight_high <= cfg_phase * confidence_q[7:4];
    end
  end

  // The sum stays below 65536, so 16-bit arithmetic is exact
  logic [15:0] weight_sum;

  assign weight_sum = {4'd0, weight_low} + {weight_high, 4'd0} + 16'd32768 - {1'b0, confidence_q, 7'd0};
  assign weight_b   = 8'(weight_sum >> 8);

  // ---------------------------------------------------------------------------
  // Band and corner points
  // ---------------------------------------------------------------------------

  logic               point_valid;
  logic               point_ref;
  logic [1:0]         point_index;
  logic [3:0]         scale_a;
  logic [3:0]         scale_b;
  logic signed [19:0] offset_a_x;
  logic signed [19:0] offset_a_y;
  logic signed [19:0] offset_b_x;
  logic signed [19:0] offset_b_y;

  assign point_valid = (state == S_BAND_CHECK) || (state == S_BAND_BOX) || (state == S_CORNER_BOX);
  assign point_ref   = issue_index[2];
  assign point_index = issue_index[1:0];

  // Corner points are the corner pixels, 16 N00 + 15 times each offset. Band
  // v takes pixels u = 0 and max(v - 1, 0) of the lower triangle and u = v
  // and 15 of the upper one.
  always_comb begin
    scale_a    = 4'd0;
    scale_b    = 4'd0;
    offset_a_x = right_x[point_ref];
    offset_a_y = right_y[point_ref];
    offset_b_x = far_x[point_ref];
    offset_b_y = far_y[point_ref];
    if (state == S_CORNER_BOX) begin
      case (point_index)
        2'd0: begin
          scale_a = 4'd0;
        end
        2'd1: begin
          scale_a = 4'd15;
        end
        2'd2: begin
          scale_a    = 4'd15;
          offset_a_x = lower_x[point_ref];
          offset_a_y = lower_y[point_ref];
        end
        default: begin
          scale_a    = 4'd15;
          offset_a_x = far_x[point_ref];
          offset_a_y = far_y[point_ref];
        end
      endcase
    end else begin
      case (point_index)
        2'd0: begin
          scale_a    = band;
          offset_a_x = lower_x[point_ref];
          offset_a_y = lower_y[point_ref];
        end
        2'd1: begin
          scale_a    = (band == 4'd0) ? 4'd0 : band - 4'd1;
          scale_b    = (band == 4'd0) ? 4'd0 : 4'd1;
          offset_a_x = far_x[point_ref];
          offset_a_y = far_y[point_ref];
          offset_b_x = lower_x[point_ref];
          offset_b_y = lower_y[point_ref];
        end
        2'd2: begin
          scale_a    = band;
          offset_a_x = far_x[point_ref];
          offset_a_y = far_y[point_ref];
        end
        default: begin
          scale_a = 4'd15 - band;
          scale_b = band;
        end
      endcase
    end
  end

  logic               point_out_valid;
  logic               point_out_first;
  logic               point_out_last;
  logic signed [26:0] point_out_x;
  logic signed [26:0] point_out_y;

  mci_band_point u_point (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (point_valid),
    .in_first   (point_index == 2'd0),
    .in_last    (point_index == 2'd3),
    .origin_x   (origin_x[point_ref]),
    .origin_y   (origin_y[point_ref]),
    .scale_a    (scale_a),
    .offset_a_x (offset_a_x),
    .offset_a_y (offset_a_y),
    .scale_b    (scale_b),
    .offset_b_x (offset_b_x),
    .offset_b_y (offset_b_y),
    .out_valid  (point_out_valid),
    .out_first  (point_out_first),
    .out_last   (point_out_last),
    .out_x      (point_out_x),
    .out_y      (point_out_y)
  );

  // ---------------------------------------------------------------------------
  // Boxes
  // ---------------------------------------------------------------------------

  logic               corner_valid;
  logic               corner_first;
  logic               corner_last;
  logic signed [26:0] corner_x;
  logic signed [26:0] corner_y;
  logic signed [26:0] fifteen_x;
  logic signed [26:0] fifteen_y;

  logic               box_in_valid;
  logic               box_in_first;
  logic               box_in_last;
  logic signed [26:0] box_in_x;
  logic signed [26:0] box_in_y;

  logic               box_valid;
  logic [12:0]        box_x_lo;
  logic [12:0]        box_x_hi;
  logic [12:0]        box_y_lo;
  logic [12:0]        box_y_hi;
  logic               box_fit;

  // Cell box corner pixels from the warped nodes, in 1/1024 pixel: 16 N00
  // and N00 + 15 N for the other three
  assign fifteen_x = (27'(warp_out_x) <<< 4) - 27'(warp_out_x);
  assign fifteen_y = (27'(warp_out_y) <<< 4) - 27'(warp_out_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= warp_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    corner_first <= (result_node == 2'd0);
    corner_last  <= (result_node == 2'd3);
    if (result_node == 2'd0) begin
      corner_x <= 27'(warp_out_x) <<< 4;
      corner_y <= 27'(warp_out_y) <<< 4;
    end else begin
      corner_x <= 27'(origin_x[result_ref]) + fifteen_x;
      corner_y <= 27'(origin_y[result_ref]) + fifteen_y;
    end
  end

  always_comb begin
    if (corner_valid) begin
      box_in_valid = 1'b1;
      box_in_first = corner_first;
      box_in_last  = corner_last;
      box_in_x     = corner_x;
      box_in_y     = corner_y;
    end else begin
      box_in_valid = point_out_valid;
      box_in_first = point_out_first;
      box_in_last  = point_out_last;
      box_in_x     = point_out_x;
      box_in_y     = point_out_y;
    end
  end

  mci_box u_box (
    .clk       (clk),
    .rst_n     (rst_n),
    .x_max     (x_max),
    .y_max     (y_max),
    .in_valid  (box_in_valid),
    .in_first  (box_in_first),
    .in_last   (box_in_last),
    .in_x      (box_in_x),
    .in_y      (box_in_y),
    .out_valid (box_valid),
    .out_x_lo  (box_x_lo),
    .out_x_hi  (box_x_hi),
    .out_y_lo  (box_y_lo),
    .out_y_hi  (box_y_hi),
    .out_fit   (box_fit)
  );

  // Results alternate between references A and B
  logic        box_ref;
  logic [8:0]  column_lo [2];
  logic [8:0]  column_hi [2];
  logic [12:0] row_lo    [2];
  logic [12:0] row_hi    [2];
  logic        fit       [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_ref <= 1'b0;
    end else if (box_valid) begin
      box_ref <= ~box_ref;
    end
  end

  always_ff @(posedge clk) begin
    if (box_valid) begin
      column_lo[box_ref] <= 9'(box_x_lo >> 4);
      column_hi[box_ref] <= 9'(box_x_hi >> 4);
      row_lo[box_ref]    <= box_y_lo;
      row_hi[box_ref]    <= box_y_hi;
      fit[box_ref]       <= box_fit;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      mode          <= MODE_CELL;
      cell_row      <= '0;
      cell_column   <= '0;
      column_offset <= '0;
      partition     <= '0;
      rows_done     <= '0;
      issue_index   <= '0;
      band          <= '0;
      result_count  <= '0;
      all_bands_fit <= 1'b0;
      cell_fit_a    <= 1'b0;
      cell_fit_b    <= 1'b0;
      cnt_clamp     <= 1'b0;
      cnt_band      <= 1'b0;
    end else begin
      cnt_clamp <= 1'b0;
      cnt_band  <= 1'b0;

      if (box_valid) begin
        result_count <= result_count + 1'b1;
        if (state == S_BAND_CHECK || state == S_BAND_CHECK_WAIT) begin
          all_bands_fit <= all_bands_fit & box_fit;
        end
      end

      if (frame_start) begin
        state         <= S_ROW_WAIT;
        cell_row      <= '0;
        cell_column   <= '0;
        column_offset <= '0;
        partition     <= '0;
        rows_done     <= '0;
      end else begin
        case (state)
          S_IDLE: begin
          end

          S_ROW_WAIT: begin
            if (cell_row == cell_rows || cell_columns == 9'd0) begin
              state <= S_IDLE;
            end else if (rows_received >= cell_row + 9'd2) begin
              state <= S_READ;
            end
          end

          // A partition with fewer cells skips its last column offset
          S_READ: begin
            issue_index  <= '0;
            result_count <= '0;
            if (cell_present) begin
              state <= S_WARP;
            end else begin
              partition     <= next_partition;
              column_offset <= next_offset;
              cell_column   <= partition_start[{1'b0, next_partition}] + next_offset;
            end
          end

          // The store is read until the last warp issue, so the row is
          // released only then
          S_WARP: begin
            issue_index <= issue_index + 1'b1;
            if (issue_index == 3'd7) begin
              if (row_last_cell) begin
                rows_done <= cell_row + 9'd1;
              end
              state <= S_CELL_WAIT;
            end
          end

          S_CELL_WAIT: begin
            if (result_count == 6'd2) begin
              state <= S_DECIDE;
            end
          end

          S_DECIDE: begin
            cell_fit_a <= fit[0];
            cell_fit_b <= fit[1];
            if (fit[0] && fit[1]) begin
              mode  <= MODE_CELL;
              band  <= '0;
              state <= S_EMIT;
            end else begin
              issue_index   <= '0;
              band          <= '0;
              result_count  <= '0;
              all_bands_fit <= 1'b1;
              state         <= S_BAND_CHECK;
            end
          end

          S_BAND_CHECK: begin
            issue_index <= issue_index + 1'b1;
            if (issue_index == 3'd7) begin
              band <= band + 1'b1;
              if (band == 4'd15) begin
                state <= S_BAND_CHECK_WAIT;
              end
            end
          end

          S_BAND_CHECK_WAIT: begin
            if (result_count == 6'd32) begin
              issue_index  <= '0;
              band         <= '0;
              result_count <= '0;
              if (all_bands_fit) begin
                mode     <= MODE_BAND;
                cnt_band <= 1'b1;
                state    <= S_BAND_BOX;
              end else begin
                mode      <= MODE_CLAMP;
                cnt_clamp <= 1'b1;
                state     <= S_CLAMP;
              end
            end
          end

          S_BAND_BOX: begin
            issue_index <= issue_index + 1'b1;
            if (issue_index == 3'd7) begin
              state <= S_BOX_WAIT;
            end
          end

          S_CLAMP: begin
            issue_index <= '0;
            state       <= S_CORNER_BOX;
          end

          S_CORNER_BOX: begin
            issue_index <= issue_index + 1'b1;
            if (issue_index == 3'd7) begin
              state <= S_BOX_WAIT;
            end
          end

          S_BOX_WAIT: begin
            if (result_count == 6'd2) begin
              state <= S_EMIT;
            end
          end

          S_EMIT: begin
            if (emit_ready[partition]) begin
              issue_index <= '0;
              state       <= S_SLOT_WRITE;
            end
          end

          // Descriptor words 0 to 6 into the slot of this partition
          S_SLOT_WRITE: begin
            if (slot_write_grant) begin
              issue_index <= issue_index + 1'b1;
            end
            if (slot_write_grant && slot_last_word) begin
              issue_index  <= '0;
              result_count <= '0;
              if (mode == MODE_BAND && band != 4'd15) begin
                band  <= band + 1'b1;
                state <= S_BAND_BOX;
              end else if (!row_last_cell) begin
                partition     <= next_partition;
                column_offset <= next_offset;
                cell_column   <= partition_start[{1'b0, next_partition}] + next_offset;
                state         <= S_READ;
              end else begin
                partition     <= '0;
                column_offset <= '0;
                cell_column   <= '0;
                cell_row      <= cell_row + 1'b1;
                state         <= S_ROW_WAIT;
              end
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor and boxes
  // ---------------------------------------------------------------------------

  function automatic logic [209:0] reference_fields(
    input logic signed [20:0] base_x,
    input logic signed [20:0] base_y,
    input logic signed [19:0] right_dx,
    input logic signed [19:0] right_dy,
    input logic signed [19:0] lower_dx,
    input logic signed [19:0] lower_dy,
    input logic signed [19:0] far_dx,
    input logic signed [19:0] far_dy
  );
    logic [19:0] upper_y_step_x;
    logic [19:0] upper_y_step_y;
    logic [19:0] lower_x_step_x;
    logic [19:0] lower_x_step_y;

    upper_y_step_x = far_dx - right_dx;
    upper_y_step_y = far_dy - right_dy;
    lower_x_step_x = far_dx - lower_dx;
    lower_x_step_y = far_dy - lower_dy;
    return {lower_dy, lower_dx,
            lower_x_step_y, lower_x_step_x,
            upper_y_step_y, upper_y_step_x,
            right_dy, right_dx,
            base_y, 4'd0, base_x, 4'd0};
  endfunction

  logic [511:0] body;

  assign body[209:0]   = reference_fields(origin_x[0], origin_y[0], right_x[0], right_y[0],
                                          lower_x[0], lower_y[0], far_x[0], far_y[0]);
  assign body[419:210] = reference_fields(origin_x[1], origin_y[1], right_x[1], right_y[1],
                                          lower_x[1], lower_y[1], far_x[1], far_y[1]);
  assign body[511:420] = '0;

  assign slot_last_word  = (issue_index == 3'd6);
  assign slot_write      = (state == S_SLOT_WRITE);
  assign slot_write_word = issue_index;
  assign slot_write_data = body[64*issue_index +: 64];

  assign emit_valid = (state == S_SLOT_WRITE) && slot_write_grant && slot_last_word;
  assign emit_part  = partition;

  assign emit_weight    = weight_b;
  assign emit_row_first = (mode == MODE_BAND) ? band : 4'd0;
  assign emit_row_last  = (mode == MODE_BAND) ? band : 4'd15;
  assign emit_column    = cell_column;
  assign emit_row       = cell_row;

  assign emit_a_column_lo = column_lo[0];
  assign emit_a_column_hi = column_hi[0];
  assign emit_a_row_lo    = row_lo[0];
  assign emit_a_row_hi    = row_hi[0];
  assign emit_b_column_lo = column_lo[1];
  assign emit_b_column_hi = column_hi[1];
  assign emit_b_row_lo    = row_lo[1];
  assign emit_b_row_hi    = row_hi[1];

endmodule
