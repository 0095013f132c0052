// -----------------------------------------------------------------------------
// mci_node_store.sv  Node rows and descriptor slots in four banks
// -----------------------------------------------------------------------------

module mci_node_store (
  input  logic        clk,

  input  logic        write,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read,
  input  logic [8:0]  read_column,
  input  logic        read_row_parity,

  output logic [63:0] node00,
  output logic [63:0] node10,
  output logic [63:0] node01,
  output logic [63:0] node11,

  input  logic        slot_write,
  input  logic [1:0]  slot_write_bank,
  input  logic        slot_write_index,
  input  logic [2:0]  slot_write_word,
  input  logic [63:0] slot_write_data,
  output logic        slot_write_grant,

  input  logic [3:0]  slot_read,
  input  logic [3:0]  slot_read_index,
  input  logic [3:0][2:0] slot_read_word,
  output logic [3:0]  slot_read_grant,
  output logic [3:0][63:0] bank_data
);

  // The two descriptor slots of partition p are words 248 to 254 and 241 to
  // 247 of bank p. A node row uses at most 241 words of a bank.
  localparam logic [7:0] SLOT0_BASE = 8'd248;
  localparam logic [7:0] SLOT1_BASE = 8'd241;

  logic [7:0] slot_write_addr;

  assign slot_write_addr = (slot_write_index ? SLOT1_BASE : SLOT0_BASE) + {5'd0, slot_write_word};

  logic [7:0] even_addr;
  logic [7:0] odd_addr;
  logic       column_odd_q;
  logic       row_odd_q;

  // A cell at an odd column takes its right nodes from the next even word
  assign even_addr = read_column[8:1] + {7'd0, read_column[0]};
  assign odd_addr  = read_column[8:1];

  // Node writes and setup reads never meet on a bank. Slot accesses wait
  // for a cycle that neither uses.
  assign slot_write_grant = !(write && write_bank == slot_write_bank);

  // Banks, index {row parity, column parity}
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        node_write;
    logic        descriptor_write;
    logic        descriptor_read;
    logic        bank_write;
    logic [7:0]  bank_addr;
    logic [63:0] bank_wdata;
    logic [7:0]  slot_read_addr;

    assign slot_read_addr = (slot_read_index[b] ? SLOT1_BASE : SLOT0_BASE) + {5'd0, slot_read_word[b]};

    assign node_write         = write && (write_bank == b[1:0]);
    assign descriptor_write   = slot_write && (slot_write_bank == b[1:0]) && !node_write;
    assign descriptor_read    = slot_read[b] && !node_write && !read && !(slot_write && slot_write_bank == b[1:0]);
    assign slot_read_grant[b] = descriptor_read;
    assign bank_write         = node_write || descriptor_write;

    always_comb begin
      if (node_write) begin
        bank_addr = write_addr;
      end else if (descriptor_write) begin
        bank_addr = slot_write_addr;
      end else if (descriptor_read) begin
        bank_addr = slot_read_addr;
      end else begin
        bank_addr = (b % 2 == 0) ? even_addr : odd_addr;
      end
    end

    assign bank_wdata = node_write ? write_data : slot_write_data;

    mci_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_write | read | descriptor_read),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read) begin
      column_odd_q <= read_column[0];
      row_odd_q    <= read_row_parity;
    end
  end

  // Corner select
  assign node00 = bank_data[{row_odd_q, column_odd_q}];
  assign node10 = bank_data[{row_odd_q, ~column_odd_q}];
  assign node01 = bank_data[{~row_odd_q, column_odd_q}];
  assign node11 = bank_data[{~row_odd_q, ~column_odd_q}];

endmodule
