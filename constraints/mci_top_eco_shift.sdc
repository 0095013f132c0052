# -----------------------------------------------------------------------------
# mci_top_eco_shift.sdc  Top level constraints, scan shift mode, ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab  -period 10000 [get_ports clk_fab]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_fab clk_apb}]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_fab clk_apb}]

# =============================================================================
# Test controls
# =============================================================================

# Test mode hands every synchronized reset to its port
set_case_analysis 1 [get_ports scan_mode]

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
# clk_core
# =============================================================================

set core [at_mean_arrival clk_core]

# Scan chains 0 to 17, 50 %
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay  {*}$core -max 5000 $scan_core_in
set_input_delay  {*}$core -min 0    $scan_core_in
set_output_delay {*}$core -max 5000 $scan_core_out
set_output_delay {*}$core -min 0    $scan_core_out

# Shift enable and test mode, 50 %; all clocks share the tester's period,
# so clk_core stands for all three
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -max 5000 $scan_control
set_input_delay  {*}$core -min 0    $scan_control

# Functional ports, held by the tester during shift
# ECO: the fill read data inputs and the write outputs leave these lists
set core_in  [get_ports {node_tvalid node_tdata[*] node_tlast node_tuser fill_arready wr_awready wr_wready wr_bvalid wr_bresp[*]}]
set core_out [get_ports {node_tready fill_arvalid fill_araddr[*] fill_arid[*] fill_rready}]
set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out

# Fill read data inputs and write outputs, 52 %
# ECO: new lists, so that these ports keep the share of functional mode
set fill_read [get_ports {fill_rvalid fill_rdata[*] fill_rid[*] fill_rresp[*]}]
set wr_out    [get_ports {wr_awvalid wr_awaddr[*] wr_awlen[*] wr_wvalid wr_wdata[*] wr_wlast wr_bready}]
# ECO: 52 % of the shift period, as in functional mode
set_input_delay  {*}$core -max 5200 $fill_read
# ECO: new line, same hold budget as the base
set_input_delay  {*}$core -min 0    $fill_read
# ECO: 52 % of the shift period, as in functional mode
set_output_delay {*}$core -max 5200 $wr_out
# ECO: new line, same hold budget as the base
set_output_delay {*}$core -min 0    $wr_out

# =============================================================================
# clk_apb
# =============================================================================

set apb [at_mean_arrival clk_apb]

# Scan chain 18, 50 %
set_input_delay  {*}$apb -max 5000 [get_ports {scan_in[18]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[18]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[18]}]

# Functional ports, held by the tester during shift
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# =============================================================================
# clk_fab
# =============================================================================

set fab [at_mean_arrival clk_fab]

# Scan chain 19, 50 %
set_input_delay  {*}$fab -max 5000 [get_ports {scan_in[19]}]
set_input_delay  {*}$fab -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$fab -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$fab -min 0    [get_ports {scan_out[19]}]

# Functional ports, held by the tester during shift
set fab_in  [get_ports {fab_w_valid fab_w_data[*] fab_e_credit}]
set fab_out [get_ports {fab_w_credit fab_e_valid fab_e_data[*]}]
set_input_delay  {*}$fab -max 5000 $fab_in
set_input_delay  {*}$fab -min 0    $fab_in
set_output_delay {*}$fab -max 5000 $fab_out
set_output_delay {*}$fab -min 0    $fab_out

# =============================================================================
# Crossings and asynchronous inputs
# =============================================================================

# Chains keep to one clock, so only the functional crossings cross here,
# and they keep the bound of functional mode. The bound starts at the
# registers because scan_en, timed on clk_core, also reaches clk_apb
# registers and must keep its shift budget there.
set_max_delay 888 -ignore_clock_latency -from [all_registers -clock clk_apb] -to [get_clocks clk_core]
# The synchronizers take the hold risk on this crossing
set_false_path -hold -from [all_registers -clock clk_apb] -to [get_clocks clk_core]

# The acknowledge and the read snapshot return to clk_apb the same way
set_max_delay 888 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_apb]
# The synchronizers take the hold risk on this crossing
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_apb]

# With scan_mode at 1 the reset ports drive the reset nets directly. They
# are asserted and released only between shift sequences, so they keep the
# asynchronous bound of functional mode.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# No hold check is wanted on a port that is static during shift
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
