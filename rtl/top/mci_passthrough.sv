// -----------------------------------------------------------------------------
// mci_passthrough.sv  Fabric pass-through stations, scaler to encoder
// -----------------------------------------------------------------------------

module mci_passthrough (
  input  logic         clk,
  input  logic         fab_w_valid,
  input  logic [287:0] fab_w_data,
  output logic         fab_w_credit,
  output logic         fab_e_valid,
  output logic [287:0] fab_e_data,
  input  logic         fab_e_credit
);

  logic         west_valid;
  logic [287:0] west_data;
  logic         east_valid;
  logic [287:0] east_data;
  logic         credit_east;
  logic         credit_west;

  // No reset: both link ends hold valid and credit low for three cycles
  // after a fabric reset, which flushes the stations.

  // Data stations
  always_ff @(posedge clk) begin
    west_valid <= fab_w_valid;
    west_data  <= fab_w_data;
    east_valid <= west_valid;
    east_data  <= west_data;
  end

  // Credit stations
  always_ff @(posedge clk) begin
    credit_east <= fab_e_credit;
    credit_west <= credit_east;
  end

  assign fab_e_valid  = east_valid;
  assign fab_e_data   = east_data;
  assign fab_w_credit = credit_west;

endmodule
