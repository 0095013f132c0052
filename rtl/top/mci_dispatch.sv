// -----------------------------------------------------------------------------
// mci_dispatch.sv  Descriptor queues and links to the partitions
// -----------------------------------------------------------------------------

module mci_dispatch (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [12:0]      cfg_width,
  input  logic [12:0]      cfg_height,

  input  logic             descriptor_write,
  input  logic [1:0]       descriptor_part,
  input  logic [7:0]       descriptor_weight,
  input  logic [3:0]       descriptor_row_first,
  input  logic [3:0]       descriptor_row_last,
  input  logic [8:0]       descriptor_column,
  input  logic [8:0]       descriptor_row,
  output logic [3:0]       slot_free,
  output logic [3:0]       slot_write_index,

  input  logic [3:0]       fence_a_valid,
  input  logic [3:0][15:0] fence_a,
  input  logic [3:0]       fence_b_valid,
  input  logic [3:0][15:0] fence_b,

  output logic [3:0]       slot_read,
  output logic [3:0]       slot_read_index,
  output logic [3:0][2:0]  slot_read_word,
  input  logic [3:0]       slot_read_grant,
  input  logic [3:0][63:0] bank_data,

  output logic [3:0]       part_disp_valid,
  output logic [255:0]     part_disp_data,
  input  logic [3:0]       part_disp_credit,

  output logic [3:0]       blk_valid,
  output logic [35:0]      blk_col,
  output logic [35:0]      blk_row,
  output logic [15:0]      blk_row_first,
  output logic [15:0]      blk_row_last,
  input  logic [3:0]       blk_ready
);

  logic [12:0] x_max;
  logic [12:0] y_max;

  assign x_max = cfg_width - 13'd1;
  assign y_max = cfg_height - 13'd1;

  for (genvar p = 0; p < 4; p++) begin : g_link
    logic [1:0]  loaded;
    logic [1:0]  fenced_a;
    logic [1:0]  fenced_b;
    logic        write_slot;
    logic        read_slot;
    logic        fence_a_slot;
    logic        fence_b_slot;
    logic        sending;
    logic [2:0]  word;
    logic        word_read;
    logic [2:0]  word_read_index;
    logic [1:0]  credit;
    logic        credit_return;
    logic        start;
    logic        last_flit;
    logic        push;

    logic [7:0]  weight    [2];
    logic [3:0]  row_first [2];
    logic [3:0]  row_last  [2];
    logic [8:0]  column    [2];
    logic [8:0]  row       [2];
    logic [15:0] count_a   [2];
    logic [15:0] count_b   [2];

    logic        link_valid;
    logic [63:0] link_data;
    logic        record_valid;

    assign push                = descriptor_write && descriptor_part == p[1:0];
    assign slot_free[p]        = !loaded[write_slot];
    assign slot_write_index[p] = write_slot;
    assign start               = loaded[read_slot] && fenced_a[read_slot] && fenced_b[read_slot]
                                 && !sending && (credit != 2'd0) && blk_ready[p];
    assign slot_read[p]        = sending && (word != 3'd7);
    assign slot_read_index[p]  = read_slot;
    assign slot_read_word[p]   = word;

    // Flit 7 holds no slot word and leaves after flit 6
    assign last_flit = sending && (word == 3'd7) && !word_read;

    // Descriptor fields and fences kept beside each slot
    always_ff @(posedge clk) begin
      if (push) begin
        weight[write_slot]    <= descriptor_weight;
        row_first[write_slot] <= descriptor_row_first;
        row_last[write_slot]  <= descriptor_row_last;
        column[write_slot]    <= descriptor_column;
        row[write_slot]       <= descriptor_row;
      end
      if (fence_a_valid[p]) begin
        count_a[fence_a_slot] <= fence_a[p];
      end
      if (fence_b_valid[p]) begin
        count_b[fence_b_slot] <= fence_b[p];
      end
      if (slot_read_grant[p]) begin
        word_read_index <= word;
      end
    end

    // Slots, fences and link state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded        <= 2'b00;
        fenced_a      <= 2'b00;
        fenced_b      <= 2'b00;
        write_slot    <= 1'b0;
        read_slot     <= 1'b0;
        fence_a_slot  <= 1'b0;
        fence_b_slot  <= 1'b0;
        sending       <= 1'b0;
        word          <= '0;
        word_read     <= 1'b0;
        credit        <= 2'd2;
        credit_return <= 1'b0;
      end else begin
        credit_return <= part_disp_credit[p];
        word_read     <= slot_read_grant[p];

        if (push) begin
          loaded[write_slot] <= 1'b1;
          write_slot         <= !write_slot;
        end
        if (fence_a_valid[p]) begin
          fenced_a[fence_a_slot] <= 1'b1;
          fence_a_slot           <= !fence_a_slot;
        end
        if (fence_b_valid[p]) begin
          fenced_b[fence_b_slot] <= 1'b1;
          fence_b_slot           <= !fence_b_slot;
        end

        if (start) begin
          sending <= 1'b1;
          word    <= '0;
        end else if (slot_read_grant[p]) begin
          word <= word + 3'd1;
        end else if (last_flit) begin
          sending             <= 1'b0;
          loaded[read_slot]   <= 1'b0;
          fenced_a[read_slot] <= 1'b0;
          fenced_b[read_slot] <= 1'b0;
          read_slot           <= !read_slot;
        end

        if (start && !credit_return) begin
          credit <= credit - 2'd1;
        end else if (credit_return && !start) begin
          credit <= credit + 2'd1;
        end
      end
    end

    // Link registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid   <= 1'b0;
        record_valid <= 1'b0;
      end else begin
        link_valid   <= word_read || last_flit;
        record_valid <= word_read && (word_read_index == 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (last_flit) begin
        link_data <= {18'd0, y_max, x_max, row_last[read_slot], row_first[read_slot],
                      weight[read_slot], count_b[read_slot][15:12]};
      end else if (word_read_index == 3'd6) begin
        link_data <= {count_b[read_slot][11:0], count_a[read_slot], bank_data[p][35:0]};
      end else begin
        link_data <= bank_data[p];
      end
    end

    assign part_disp_valid[p]         = link_valid;
    assign part_disp_data[64*p +: 64] = link_data;
    assign blk_valid[p]               = record_valid;
    assign blk_col[9*p +: 9]          = column[read_slot];
    assign blk_row[9*p +: 9]          = row[read_slot];
    assign blk_row_first[4*p +: 4]    = row_first[read_slot];
    assign blk_row_last[4*p +: 4]     = row_last[read_slot];
  end

endmodule
