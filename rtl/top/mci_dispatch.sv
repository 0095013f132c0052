// -----------------------------------------------------------------------------
// mci_dispatch.sv  Descriptor links to the partitions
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

  input  logic [3:0]       fence_valid,
  input  logic [3:0][15:0] fence_a,
  input  logic [3:0][15:0] fence_b,

  output logic [3:0]       slot_read,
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
    logic        loaded;
    logic        fenced;
    logic        sending;
    logic [2:0]  word;
    logic        word_read;
    logic [2:0]  word_read_index;
    logic [1:0]  credit;
    logic        credit_return;
    logic        start;
    logic        last_flit;

    logic [7:0]  weight;
    logic [3:0]  row_first;
    logic [3:0]  row_last;
    logic [8:0]  column;
    logic [8:0]  row;

    logic        link_valid;
    logic [63:0] link_data;
    logic        record_valid;

    assign slot_free[p]      = !loaded;
    assign start             = loaded && fenced && !sending && (credit != 2'd0) && blk_ready[p];
    assign slot_read[p]      = sending && (word != 3'd7);
    assign slot_read_word[p] = word;

    // Flit 7 holds no slot word and leaves after flit 6
    assign last_flit = sending && (word == 3'd7) && !word_read;

    // Descriptor fields kept beside the slot
    always_ff @(posedge clk) begin
      if (descriptor_write && descriptor_part == p[1:0]) begin
        weight    <= descriptor_weight;
        row_first <= descriptor_row_first;
        row_last  <= descriptor_row_last;
        column    <= descriptor_column;
        row       <= descriptor_row;
      end
      if (slot_read_grant[p]) begin
        word_read_index <= word;
      end
    end

    // Slot and link state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded        <= 1'b0;
        fenced        <= 1'b0;
        sending       <= 1'b0;
        word          <= '0;
        word_read     <= 1'b0;
        credit        <= 2'd2;
        credit_return <= 1'b0;
      end else begin
        credit_return <= part_disp_credit[p];
        word_read     <= slot_read_grant[p];

        if (descriptor_write && descriptor_part == p[1:0]) begin
          loaded <= 1'b1;
        end
        if (fence_valid[p]) begin
          fenced <= 1'b1;
        end

        if (start) begin
          sending <= 1'b1;
          word    <= '0;
        end else if (slot_read_grant[p]) begin
          word <= word + 3'd1;
        end else if (last_flit) begin
          sending <= 1'b0;
          loaded  <= 1'b0;
          fenced  <= 1'b0;
        end

        if (start && !credit_return) begin
          credit <= credit - 2'd1;
        end else if (credit_return && !start) begin
          credit <= credit + 2'd1;
        end
      end
    end

    // Link registers. The fence counts of the engine hold still until this
    // slot is free, so they are read in place.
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
        link_data <= {18'd0, y_max, x_max, row_last, row_first, weight, fence_b[p][15:12]};
      end else if (word_read_index == 3'd6) begin
        link_data <= {fence_b[p][11:0], fence_a[p], bank_data[p][35:0]};
      end else begin
        link_data <= bank_data[p];
      end
    end

    assign part_disp_valid[p]         = link_valid;
    assign part_disp_data[64*p +: 64] = link_data;
    assign blk_valid[p]               = record_valid;
    assign blk_col[9*p +: 9]          = column;
    assign blk_row[9*p +: 9]          = row;
    assign blk_row_first[4*p +: 4]    = row_first;
    assign blk_row_last[4*p +: 4]     = row_last;
  end

endmodule
