// -----------------------------------------------------------------------------
// mci_prefetch.sv  Tile window state and line runs, one stream
// -----------------------------------------------------------------------------

module mci_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,

  input  logic        start,
  input  logic [8:0]  column_lo,
  input  logic [8:0]  column_hi,
  input  logic [12:0] row_lo,
  input  logic [12:0] row_hi,

  input  logic        done,

  output logic        run_valid,
  output logic [8:0]  run_column,
  output logic [12:0] run_row,
  output logic [4:0]  run_length,
  output logic        run_urgent,
  input  logic        run_ready,

  output logic        fence_valid,
  output logic [15:0] fence
);

  typedef enum logic [3:0] {
    E_IDLE,
    E_LOOK,
    E_DECIDE,
    E_RUN_LOW,
    E_RUN_HIGH,
    E_FREE_FIRST,
    E_FREE_SECOND,
    E_RELEASE,
    E_HELD_FIRST,
    E_HELD_SECOND,
    E_NEXT,
    E_FENCE
  } state_t;

  state_t      state;

  // ---------------------------------------------------------------------------
  // Boxes waiting for the engine
  // ---------------------------------------------------------------------------

  // The dispatch holds two descriptors of a partition, and a box stays here
  // no longer than its descriptor stays there, so the two entries never
  // overflow.
  logic        box_pop;
  logic [43:0] box_head;
  logic [1:0]  box_count;

  mci_fifo #(
    .WIDTH (44),
    .DEPTH (2)
  ) u_boxes (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (start),
    .push_data ({column_lo, column_hi, row_lo, row_hi}),
    .pop       (box_pop),
    .head      (box_head),
    .count     (box_count)
  );

  assign box_pop = (state == E_IDLE) && (box_count != 2'd0);

  // ---------------------------------------------------------------------------
  // Window entries, index line column mod 4
  // ---------------------------------------------------------------------------

  logic        entry_valid   [4];
  logic [6:0]  entry_tag     [4];
  logic [12:0] entry_lo      [4];
  logic [4:0]  entry_span    [4];
  logic [7:0]  entry_reader  [4];
  logic        entry_pending [4];

  logic [7:0]  sequence_number;
  logic [7:0]  completed;
  logic [15:0] requested;

  logic [8:0]  box_column_lo;
  logic [12:0] box_row_lo;
  logic [12:0] box_row_hi;

  logic [8:0]  current_column;
  logic [1:0]  index;

  logic [12:0] entry_hi;
  logic [12:0] hull_span;
  logic        hit;
  logic        extend_low;
  logic        extend_high;
  logic [12:0] hull_lo;
  logic [12:0] hull_hi;
  logic [12:0] old_lo;
  logic [12:0] old_hi;
  logic        keep;
  logic        busy;

  logic [4:0]  phase;
  logic [5:0]  resident_rows;
  logic        starts_held;
  logic [6:0]  first_change;
  logic [6:0]  second_change;
  logic [4:0]  box_last;

  assign index     = current_column[1:0];
  assign entry_hi  = entry_lo[index] + {8'd0, entry_span[index]};
  assign hull_span = hull_hi - hull_lo;
  assign keep      = hit && (hull_span < 13'd32);

  // An entry is still read until its last reader has returned res_last.
  // The compare is repeated here so that a release is seen a cycle sooner.
  assign busy = entry_pending[index] && (entry_reader[index] != completed);

  // Completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= '0;
    end else if (done) begin
      completed <= completed + 1'b1;
    end
  end

  // Only the lines of the oldest descriptor that has not completed are
  // urgent. A partition waits on exactly these, and a wider rule lets the next
  // descriptors of every partition share the read port with them at a cell
  // row change.
  assign run_urgent = (8'(sequence_number - completed) <= 8'd1);

  // ---------------------------------------------------------------------------
  // Reload pieces
  // ---------------------------------------------------------------------------

  // A reloaded column is cut where its rows move in or out of the slot rows
  // that the old entry holds, in offsets from the box's first row. Piece A
  // ends before first_change, piece B before second_change and piece C ends
  // the box. Free pieces are requested at once and held ones after the old
  // entry's readers have completed.
  logic [6:0] piece_b_first;
  logic [6:0] piece_c_first;
  logic [4:0] piece_a_last;
  logic [4:0] piece_b_last;
  logic       piece_b_used;
  logic       piece_c_used;

  assign piece_b_first = first_change;
  assign piece_c_first = second_change;
  assign piece_a_last  = (first_change > 7'(box_last)) ? box_last : 5'(first_change - 7'd1);
  assign piece_b_last  = (second_change > 7'(box_last)) ? box_last : 5'(second_change - 7'd1);
  assign piece_b_used  = (piece_b_first <= 7'(box_last)) && (second_change > first_change);
  assign piece_c_used  = (piece_c_first <= 7'(box_last));

  // ---------------------------------------------------------------------------
  // Line runs
  // ---------------------------------------------------------------------------

  always_comb begin
    run_valid  = 1'b0;
    run_column = current_column;
    run_row    = box_row_lo;
    run_length = box_last;
    case (state)
      E_RUN_LOW: begin
        run_valid  = 1'b1;
        run_length = 5'(old_lo - box_row_lo - 13'd1);
      end
      E_RUN_HIGH: begin
        run_valid  = 1'b1;
        run_row    = old_hi + 13'd1;
        run_length = 5'(box_row_hi - old_hi - 13'd1);
      end
      E_FREE_FIRST: begin
        if (starts_held) begin
          run_valid  = piece_b_used;
          run_row    = box_row_lo + 13'(piece_b_first);
          run_length = 5'(piece_b_last - 5'(piece_b_first));
        end else begin
          run_valid  = 1'b1;
          run_length = piece_a_last;
        end
      end
      E_FREE_SECOND, E_HELD_SECOND: begin
        run_valid  = piece_c_used;
        run_row    = box_row_lo + 13'(piece_c_first);
        run_length = 5'(box_last - 5'(piece_c_first));
      end
      E_HELD_FIRST: begin
        if (starts_held) begin
          run_valid  = 1'b1;
          run_length = piece_a_last;
        end else begin
          run_valid  = piece_b_used;
          run_row    = box_row_lo + 13'(piece_b_first);
          run_length = 5'(piece_b_last - 5'(piece_b_first));
        end
      end
      default: begin
      end
    endcase
  end

  logic run_taken;

  assign run_taken = run_valid && run_ready;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= E_IDLE;
      sequence_number <= '0;
      requested       <= '0;
      fence_valid     <= 1'b0;
      current_column  <= '0;
      for (int e = 0; e < 4; e++) begin
        entry_valid[e]   <= 1'b0;
        entry_pending[e] <= 1'b0;
      end
    end else begin
      fence_valid <= 1'b0;

      for (int e = 0; e < 4; e++) begin
        if (entry_pending[e] && entry_reader[e] == completed) begin
          entry_pending[e] <= 1'b0;
        end
        if (frame_start) begin
          entry_valid[e] <= 1'b0;
        end
      end

      if (run_taken) begin
        requested <= requested + 16'(run_length) + 16'd1;
      end

      case (state)
        // Columns go from the highest down, which is the order in which
        // their slots are released as cells advance to the right
        E_IDLE: begin
          if (box_pop) begin
            sequence_number <= sequence_number + 1'b1;
            current_column  <= box_head[34:26];
            state           <= E_LOOK;
          end
        end

        E_LOOK: begin
          state <= E_DECIDE;
        end

        E_DECIDE: begin
          if (keep) begin
            entry_pending[index] <= 1'b1;
            if (extend_low) begin
              state <= E_RUN_LOW;
            end else if (extend_high) begin
              state <= E_RUN_HIGH;
            end else begin
              state <= E_NEXT;
            end
          end else begin
            state <= E_FREE_FIRST;
          end
        end

        E_RUN_LOW: begin
          if (run_taken) begin
            state <= extend_high ? E_RUN_HIGH : E_NEXT;
          end
        end

        E_RUN_HIGH: begin
          if (run_taken) begin
            state <= E_NEXT;
          end
        end

        E_FREE_FIRST: begin
          if (run_taken || !run_valid) begin
            state <= (starts_held || !piece_c_used) ? E_RELEASE : E_FREE_SECOND;
          end
        end

        E_FREE_SECOND: begin
          if (run_taken) begin
            state <= E_RELEASE;
          end
        end

        // Held rows wait for the old entry's last reader
        E_RELEASE: begin
          if (!busy) begin
            entry_valid[index]   <= 1'b1;
            entry_pending[index] <= 1'b1;
            state                <= E_HELD_FIRST;
          end
        end

        E_HELD_FIRST: begin
          if (run_taken || !run_valid) begin
            state <= (starts_held && piece_c_used) ? E_HELD_SECOND : E_NEXT;
          end
        end

        E_HELD_SECOND: begin
          if (run_taken) begin
            state <= E_NEXT;
          end
        end

        E_NEXT: begin
          if (current_column != box_column_lo) begin
            current_column <= current_column - 1'b1;
            state          <= E_LOOK;
          end else begin
            state <= E_FENCE;
          end
        end

        E_FENCE: begin
          fence_valid <= 1'b1;
          state       <= E_IDLE;
        end

        default: begin
          state <= E_IDLE;
        end
      endcase
    end
  end

  // Entry update: the hull when kept, else the new tag and box rows
  always_ff @(posedge clk) begin
    if (state == E_DECIDE && keep) begin
      entry_lo[index]     <= hull_lo;
      entry_span[index]   <= hull_span[4:0];
      entry_reader[index] <= sequence_number;
    end
    if (state == E_RELEASE && !busy) begin
      entry_tag[index]    <= current_column[8:2];
      entry_lo[index]     <= box_row_lo;
      entry_span[index]   <= 5'(box_row_hi - box_row_lo);
      entry_reader[index] <= sequence_number;
    end
  end

  // Descriptor box
  always_ff @(posedge clk) begin
    if (box_pop) begin
      box_column_lo <= box_head[43:35];
      box_row_lo    <= box_head[25:13];
      box_row_hi    <= box_head[12:0];
      box_last      <= 5'(box_head[12:0] - box_head[25:13]);
    end
  end

  // Slot rows of the old entry as seen from the box's first row. An empty
  // entry holds none, which leaves the whole box in piece A.
  assign phase         = entry_valid[index] ? 5'(box_row_lo - entry_lo[index]) : 5'd0;
  assign resident_rows = entry_valid[index] ? {1'b0, entry_span[index]} + 6'd1 : 6'd0;

  // Entry lookup, registered ahead of the decision
  always_ff @(posedge clk) begin
    if (state == E_LOOK) begin
      hit           <= entry_valid[index] && (entry_tag[index] == current_column[8:2]);
      extend_low    <= box_row_lo < entry_lo[index];
      extend_high   <= box_row_hi > entry_hi;
      hull_lo       <= (box_row_lo < entry_lo[index]) ? box_row_lo : entry_lo[index];
      hull_hi       <= (box_row_hi > entry_hi) ? box_row_hi : entry_hi;
      old_lo        <= entry_lo[index];
      old_hi        <= entry_hi;
      starts_held   <= {1'b0, phase} < resident_rows;
      first_change  <= ({1'b0, phase} < resident_rows) ? 7'(resident_rows) - 7'(phase)
                                                       : 7'd32 - 7'(phase);
      second_change <= ({1'b0, phase} < resident_rows) ? 7'd32 - 7'(phase)
                                                       : 7'd32 - 7'(phase) + 7'(resident_rows);
    end
  end

  assign fence = requested;

endmodule
