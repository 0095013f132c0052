# -----------------------------------------------------------------------------
# mci_part_func.sdc  Partition constraints, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

set period 888

create_clock -name clk_core -period $period [get_ports clk_core]

set_clock_uncertainty -setup 26.64 [get_clocks clk_core]
set_clock_uncertainty -hold  8     [get_clocks clk_core]

# =============================================================================
# Test controls
# =============================================================================

# The partition registers rst_core_n once and has no reset bypass, so
# nothing inside reads scan_mode. It is held at 0, as the top drives it in
# functional mode.
set_case_analysis 0 [get_ports scan_mode]

# Shift enable is off in functional mode, so clock gates follow their enables
# and scan flops load D; shift mode times scan_en as an input
set_case_analysis 0 [get_ports scan_en]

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
# clk_core links to the top
# =============================================================================

# Both ends of every link are flops, so the top takes 60 % of the period
# (532.8 ps) and the partition keeps 40 % between its pins and flops
set core [at_mean_arrival clk_core]
set outside_max 532.8
set inside_min  20

# Reset, registered once more inside
set reset_in [get_ports rst_core_n]
set_input_delay {*}$core -max $outside_max $reset_in
set_input_delay {*}$core -min $inside_min  $reset_in

# Fill link
set fill_in  [get_ports {fill_valid fill_ref fill_slot[*] fill_data[*]}]
set fill_out [get_ports fill_credit]
set_input_delay  {*}$core -max $outside_max $fill_in
set_input_delay  {*}$core -min $inside_min  $fill_in
set_output_delay {*}$core -max $outside_max $fill_out
set_output_delay {*}$core -min 0            $fill_out

# Dispatch link
set disp_in  [get_ports {disp_valid disp_data[*]}]
set disp_out [get_ports disp_credit]
set_input_delay  {*}$core -max $outside_max $disp_in
set_input_delay  {*}$core -min $inside_min  $disp_in
set_output_delay {*}$core -max $outside_max $disp_out
set_output_delay {*}$core -min 0            $disp_out

# Result link
set res_in  [get_ports res_credit]
set res_out [get_ports {res_valid res_data[*] res_last}]
set_input_delay  {*}$core -max $outside_max $res_in
set_input_delay  {*}$core -min $inside_min  $res_in
set_output_delay {*}$core -max $outside_max $res_out
set_output_delay {*}$core -min 0            $res_out

# Scan ports, idle in this mode but given the link budget
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $outside_max $scan_inputs
set_input_delay  {*}$core -min $inside_min  $scan_inputs
set_output_delay {*}$core -max $outside_max $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs
