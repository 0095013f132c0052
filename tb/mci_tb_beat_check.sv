// -----------------------------------------------------------------------------
// mci_tb_beat_check.sv  Beat index range of each write lane
// -----------------------------------------------------------------------------

module mci_tb_beat_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] beat_index
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] BEAT_LAST = 3'd5;

  // The counter is judged only after a clock edge in reset, because it
  // starts from an unknown or random value and its reset is synchronous.
  logic reset_acted = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_acted = 1'b1;
    end else if (rst_n === 1'b1 && reset_acted) begin
      assert (!$isunknown(beat_index) && beat_index <= BEAT_LAST)
      else mci_tb.report($sformatf("beat check: %m beat_index %0d past %0d", beat_index, BEAT_LAST));
    end
  end

endmodule

bind mci_write_lane mci_tb_beat_check u_beat_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .beat_index (beat_index)
);
