// -----------------------------------------------------------------------------
// mci_prefetch.sv  Tile window state and line runs, one partition
// -----------------------------------------------------------------------------

module mci_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,

  input  logic        start,
  input  logic [8:0]  a_column_lo,
  input  logic [8:0]  a_column_hi,
  input  logic [12:0] a_row_lo,
  input  logic [12:0] a_row_hi,
  input  logic [8:0]  b_column_lo,
  input  logic [8:0]  b_column_hi,
  input  logic [12:0] b_row_lo,
  input  logic [12:0] b_row_hi,
  output logic        idle,

  input  logic        done,

  output logic        run_valid,
  output logic        run_ref,
  output logic [8:0]  run_column,
  output logic [12:0] run_row,
  output logic [4:0]  run_length,
  input  logic [1:0]  run_ready,

  output logic        fence_valid,
  output logic [15:0] fence_a,
  output logic [15:0] fence_b
);

  typedef enum logic [2:0] {
    E_IDLE,
    E_LOOK,
    E_DECIDE,
    E_RUN_LOW,
    E_RUN_HIGH,
    E_RUN_BOX,
    E_NEXT,
    E_FENCE
  } state_t;

  state_t      state;

  // Window entries, index {reference, line column mod 4}
  logic        entry_valid   [8];
  logic [6:0]  entry_tag     [8];
  logic [12:0] entry_lo      [8];
  logic [4:0]  entry_span    [8];
  logic [7:0]  entry_reader  [8];
  logic        entry_pending [8];

  logic [7:0]  sequence_number;
  logic [7:0]  completed;
  logic [15:0] requested [2];

  logic [8:0]  box_column_lo [2];
  logic [8:0]  box_column_hi [2];
  logic [12:0] box_row_lo    [2];
  logic [12:0] box_row_hi    [2];

  logic        current_ref;
  logic [8:0]  current_column;
  logic [2:0]  index;
  logic [12:0] row_lo;
  logic [12:0] row_hi;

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

  assign idle      = (state == E_IDLE);
  assign index     = {current_ref, current_column[1:0]};
  assign row_lo    = box_row_lo[current_ref];
  assign row_hi    = box_row_hi[current_ref];
  assign entry_hi  = entry_lo[index] + {8'd0, entry_span[index]};
  assign hull_span = hull_hi - hull_lo;
  assign keep      = hit && (hull_span < 13'd32);

  // Completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= '0;
    end else if (done) begin
      completed <= completed + 1'b1;
    end
  end

  // Line runs
  always_comb begin
    run_valid  = 1'b0;
    run_column = current_column;
    run_row    = row_lo;
    run_length = 5'(row_hi - row_lo);
    case (state)
      E_RUN_LOW: begin
        run_valid  = 1'b1;
        run_length = 5'(old_lo - row_lo - 13'd1);
      end
      E_RUN_HIGH: begin
        run_valid  = 1'b1;
        run_row    = old_hi + 13'd1;
        run_length = 5'(row_hi - old_hi - 13'd1);
      end
      E_RUN_BOX: begin
        run_valid = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign run_ref = current_ref;

  logic run_taken;

  assign run_taken = run_valid && run_ready[current_ref];

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= E_IDLE;
      sequence_number <= '0;
      requested[0]    <= '0;
      requested[1]    <= '0;
      fence_valid     <= 1'b0;
      current_ref     <= 1'b0;
      current_column  <= '0;
      for (int e = 0; e < 8; e++) begin
        entry_valid[e]   <= 1'b0;
        entry_pending[e] <= 1'b0;
      end
    end else begin
      fence_valid <= 1'b0;

      // A reader is done when the completion count reaches it
      for (int e = 0; e < 8; e++) begin
        if (entry_pending[e] && entry_reader[e] == completed) begin
          entry_pending[e] <= 1'b0;
        end
        if (frame_start) begin
          entry_valid[e] <= 1'b0;
        end
      end

      if (run_taken) begin
        requested[current_ref] <= requested[current_ref] + 16'(run_length) + 16'd1;
      end

      case (state)
        E_IDLE: begin
          if (start) begin
            sequence_number <= sequence_number + 1'b1;
            current_ref     <= 1'b0;
            current_column  <= a_column_lo;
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
          end else if (!entry_pending[index]) begin
            entry_valid[index]   <= 1'b1;
            entry_pending[index] <= 1'b1;
            state                <= E_RUN_BOX;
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

        E_RUN_BOX: begin
          if (run_taken) begin
            state <= E_NEXT;
          end
        end

        E_NEXT: begin
          if (current_column != box_column_hi[current_ref]) begin
            current_column <= current_column + 1'b1;
            state          <= E_LOOK;
          end else if (!current_ref) begin
            current_ref    <= 1'b1;
            current_column <= box_column_lo[1];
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
    if (state == E_DECIDE) begin
      if (keep) begin
        entry_lo[index]     <= hull_lo;
        entry_span[index]   <= hull_span[4:0];
        entry_reader[index] <= sequence_number;
      end else if (!entry_pending[index]) begin
        entry_tag[index]    <= current_column[8:2];
        entry_lo[index]     <= row_lo;
        entry_span[index]   <= 5'(row_hi - row_lo);
        entry_reader[index] <= sequence_number;
      end
    end
  end

  // Descriptor boxes
  always_ff @(posedge clk) begin
    if (state == E_IDLE && start) begin
      box_column_lo[0] <= a_column_lo;
      box_column_hi[0] <= a_column_hi;
      box_row_lo[0]    <= a_row_lo;
      box_row_hi[0]    <= a_row_hi;
      box_column_lo[1] <= b_column_lo;
      box_column_hi[1] <= b_column_hi;
      box_row_lo[1]    <= b_row_lo;
      box_row_hi[1]    <= b_row_hi;
    end
  end

  // Entry lookup, registered ahead of the decision
  always_ff @(posedge clk) begin
    if (state == E_LOOK) begin
      hit         <= entry_valid[index] && (entry_tag[index] == current_column[8:2]);
      extend_low  <= row_lo < entry_lo[index];
      extend_high <= row_hi > entry_hi;
      hull_lo     <= (row_lo < entry_lo[index]) ? row_lo : entry_lo[index];
      hull_hi     <= (row_hi > entry_hi) ? row_hi : entry_hi;
      old_lo      <= entry_lo[index];
      old_hi      <= entry_hi;
    end
  end

  assign fence_a = requested[0];
  assign fence_b = requested[1];

endmodule
