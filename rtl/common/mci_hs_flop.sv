// -----------------------------------------------------------------------------
// mci_hs_flop.sv  Handshake output flop, asynchronous reset
// -----------------------------------------------------------------------------

module mci_hs_flop #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_en,
  input  logic scan_in,
  input  logic d,
  output logic q
);

  logic d_mux;

  // No scan flop has an asynchronous reset, so the shift path is a mux here
  assign d_mux = scan_en ? scan_in : d;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d_mux;
    end
  end

endmodule
