// -----------------------------------------------------------------------------
// mci_reset_sync.sv  Reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module mci_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Kept off the scan chains; scan_mode hands the reset to its port
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = scan_mode ? arst_n : stage2;

endmodule
