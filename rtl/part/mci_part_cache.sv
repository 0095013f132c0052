// -----------------------------------------------------------------------------
// mci_part_cache.sv  Tile cache of one reference, eight banks
// -----------------------------------------------------------------------------

module mci_part_cache #(
  parameter int FILL_ENTRIES = 6,
  parameter int FILL_INDEX   = $clog2(FILL_ENTRIES)
) (
  input  logic                               clk,
  input  logic [7:0]                         bank_enable,
  input  logic [7:0]                         bank_write,
  input  logic [7:0][6:0]                    bank_address,
  input  logic [7:0][FILL_INDEX-1:0]         bank_entry,
  input  logic [FILL_ENTRIES-1:0][7:0][63:0] entry_word,
  output logic [7:0][63:0]                   bank_data
);

  // The queue entry holds its beat until after the write edge, so the data
  // is taken from the entry rather than registered again. The select is an
  // AND-OR over the entries, so an index past the last entry gives 0.
  logic [7:0][63:0] write_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_data[b] = '0;
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        write_data[b] = write_data[b] | ({64{bank_entry[b] == FILL_INDEX'(e)}} & entry_word[e][b]);
      end
    end
  end

  mci_sram_128x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (write_data[0]),
    .rdata (bank_data[0])
  );

  mci_sram_128x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (write_data[1]),
    .rdata (bank_data[1])
  );

  mci_sram_128x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (write_data[2]),
    .rdata (bank_data[2])
  );

  mci_sram_128x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (write_data[3]),
    .rdata (bank_data[3])
  );

  mci_sram_128x64 u_bank4 (
    .clk   (clk),
    .ce    (bank_enable[4]),
    .we    (bank_write[4]),
    .addr  (bank_address[4]),
    .wdata (write_data[4]),
    .rdata (bank_data[4])
  );

  mci_sram_128x64 u_bank5 (
    .clk   (clk),
    .ce    (bank_enable[5]),
    .we    (bank_write[5]),
    .addr  (bank_address[5]),
    .wdata (write_data[5]),
    .rdata (bank_data[5])
  );

  mci_sram_128x64 u_bank6 (
    .clk   (clk),
    .ce    (bank_enable[6]),
    .we    (bank_write[6]),
    .addr  (bank_address[6]),
    .wdata (write_data[6]),
    .rdata (bank_data[6])
  );

  mci_sram_128x64 u_bank7 (
    .clk   (clk),
    .ce    (bank_enable[7]),
    .we    (bank_write[7]),
    .addr  (bank_address[7]),
    .wdata (write_data[7]),
    .rdata (bank_data[7])
  );

endmodule
