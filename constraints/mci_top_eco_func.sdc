# -----------------------------------------------------------------------------
# mci_top_eco_func.sdc  Top level constraints, functional mode, ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 888   [get_ports clk_core]
create_clock -name clk_fab  -period 1000  [get_ports clk_fab]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 26.64 [get_clocks clk_core]
set_clock_uncertainty -hold  8     [get_clocks clk_core]
set_clock_uncertainty -setup 30    [get_clocks clk_fab]
set_clock_uncertainty -hold  8     [get_clocks clk_fab]
set_clock_uncertainty -setup 300   [get_clocks clk_apb]
set_clock_uncertainty -hold  8     [get_clocks clk_apb]

# =============================================================================
# Test controls
# =============================================================================

# Test mode is off, so each reset synchronizer hands on its second stage
set_case_analysis 0 [get_ports scan_mode]

# Shift is off, so scan flops load D and clock gates follow their enables;
# shift mode times scan_en as an input
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The node store and write buffer SRAMs have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# =============================================================================
# clk_core interfaces
# =============================================================================

set core [at_mean_arrival clk_core]

# Node input, 50 %
set node_in  [get_ports {node_tvalid node_tdata[*] node_tlast node_tuser}]
set node_out [get_ports node_tready]
set_input_delay  {*}$core -max 444 $node_in
set_input_delay  {*}$core -min 0   $node_in
set_output_delay {*}$core -max 444 $node_out
set_output_delay {*}$core -min 0   $node_out

# Fill read, 40 %, and its read data, 52 %
# ECO: the read data channel arrives later, at 52 % (461.76 ps); its ports
# leave the 40 % list
set fill_in  [get_ports {fill_arready}]
# ECO: new list, the read data channel inputs at 52 %
set fill_read [get_ports {fill_rvalid fill_rdata[*] fill_rid[*] fill_rresp[*]}]
set fill_out [get_ports {fill_arvalid fill_araddr[*] fill_arid[*] fill_rready}]
set_input_delay  {*}$core -max 355.2  $fill_in
set_input_delay  {*}$core -min 0      $fill_in
# ECO: the read data channel arrives later, at 52 %
set_input_delay  {*}$core -max 461.76 $fill_read
# ECO: new line, same hold budget as the base
set_input_delay  {*}$core -min 0      $fill_read
set_output_delay {*}$core -max 355.2  $fill_out
set_output_delay {*}$core -min 0      $fill_out

# Write channel, inputs 40 %, outputs 52 %
set wr_in  [get_ports {wr_awready wr_wready wr_bvalid wr_bresp[*]}]
set wr_out [get_ports {wr_awvalid wr_awaddr[*] wr_awlen[*] wr_wvalid wr_wdata[*] wr_wlast wr_bready}]
set_input_delay  {*}$core -max 355.2  $wr_in
set_input_delay  {*}$core -min 0      $wr_in
# ECO: the write channel's receiver needs its data earlier, at 52 %
set_output_delay {*}$core -max 461.76 $wr_out
set_output_delay {*}$core -min 0      $wr_out

# Scan chains 0 to 17 are idle here; 10 % keeps their ports constrained
# without loading the partitions' chain ends
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay  {*}$core -max 88.8 $scan_core_in
set_input_delay  {*}$core -min 0    $scan_core_in
set_output_delay {*}$core -max 88.8 $scan_core_out
set_output_delay {*}$core -min 0    $scan_core_out

# =============================================================================
# clk_apb interfaces
# =============================================================================

set apb [at_mean_arrival clk_apb]

# APB slave, 50 %
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# Scan chain 18, idle, 10 %
set_input_delay  {*}$apb -max 1000 [get_ports {scan_in[18]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[18]}]
set_output_delay {*}$apb -max 1000 [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[18]}]

# =============================================================================
# clk_fab interfaces
# =============================================================================

set fab [at_mean_arrival clk_fab]

# Pass-through entry and exit, 45 %
set fab_in  [get_ports {fab_w_valid fab_w_data[*] fab_e_credit}]
set fab_out [get_ports {fab_w_credit fab_e_valid fab_e_data[*]}]
set_input_delay  {*}$fab -max 450 $fab_in
set_input_delay  {*}$fab -min 0   $fab_in
set_output_delay {*}$fab -max 450 $fab_out
set_output_delay {*}$fab -min 0   $fab_out

# Scan chain 19, idle, 10 %
set_input_delay  {*}$fab -max 100 [get_ports {scan_in[19]}]
set_input_delay  {*}$fab -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$fab -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$fab -min 0   [get_ports {scan_out[19]}]

# =============================================================================
# Crossings and asynchronous inputs
# =============================================================================

# APB requests, STOP and the configuration copy reach clk_core through
# mci_sync2 or are qualified by it. One core period bounds the skew between
# the data and its synchronized enable.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The synchronizers take the hold risk on this crossing
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# The acknowledge and the read snapshot return to clk_apb the same way
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# The synchronizers take the hold risk on this crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# The reset ports assert asynchronously into mci_reset_sync and the
# handshake output flops. Release is bounded so that it lands within one
# core period, and the synchronizers absorb metastability.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Removal is covered by the two-stage release, not by a hold check
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
