# -----------------------------------------------------------------------------
# mci_part_shift.sdc  Partition constraints, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

set period 10000

create_clock -name clk_core -period $period [get_ports clk_core]

set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]

# =============================================================================
# Test controls
# =============================================================================

# The partition registers rst_core_n once and has no reset bypass, so
# nothing inside reads scan_mode. It is held at 1, as the top drives it for
# the whole shift.
set_case_analysis 1 [get_ports scan_mode]

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The tile cache SRAMs have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl

# =============================================================================
# clk_core ports
# =============================================================================

# Same split as in functional mode: 60 % of the period outside
set core [at_mean_arrival clk_core]
set outside_max 6000
set inside_min  20

# Scan enable and chains
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $outside_max $scan_inputs
set_input_delay  {*}$core -min $inside_min  $scan_inputs
set_output_delay {*}$core -max $outside_max $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs

# Functional links, whose flops shift with the rest
set link_inputs  [get_ports {rst_core_n fill_valid fill_ref fill_slot[*] fill_data[*] disp_valid disp_data[*] res_credit}]
set link_outputs [get_ports {fill_credit disp_credit res_valid res_data[*] res_last}]
set_input_delay  {*}$core -max $outside_max $link_inputs
set_input_delay  {*}$core -min $inside_min  $link_inputs
set_output_delay {*}$core -max $outside_max $link_outputs
set_output_delay {*}$core -min 0            $link_outputs
