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

  // The bypass is a kit cell so that synthesis adds no consensus term
  // through which the raw reset would reach the registers in functional mode
  logic functional_mode;

  assign functional_mode = ~scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (arst_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_n)
  );

endmodule
