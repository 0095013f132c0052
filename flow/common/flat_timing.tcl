# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing over hardened blocks, one corner
# -----------------------------------------------------------------------------

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat_timing: no file $path"
  }
  return $path
}

set corner $::env(MCI_FLAT_CORNER)
set mode   $::env(MCI_FLAT_MODE)
set out    $::env(MCI_FLAT_OUT)

# =============================================================================
# Netlists
# =============================================================================

foreach lib $::env(MCI_FLAT_LIBS) {
  read_liberty [input_file $lib]
}

# The block netlist is read first, so that the top links its instances to
# the block's cells and not to a black box
read_verilog [input_file $::env(MCI_FLAT_BLOCK_NETLIST)]
read_verilog [input_file $::env(MCI_FLAT_TOP_NETLIST)]
link_design $::env(MCI_FLAT_TOP)

set instances $::env(MCI_FLAT_INSTANCES)
foreach inst $instances {
  if {[get_cells -quiet $inst] eq ""} {
    error "flat_timing: no instance $inst in $::env(MCI_FLAT_TOP)"
  }
}

# =============================================================================
# Constraints
# =============================================================================

# Port budgets follow the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc [input_file $::env(MCI_FLAT_SDC)]
set_propagated_clock [all_clocks]

# The blocks' SRAMs have a typical view only. The blocks' own SDC derates
# them, and the top's SDC does not.
foreach cell $::env(MCI_FLAT_TYPICAL_ONLY) {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$cell]
}

# =============================================================================
# Parasitics
# =============================================================================

read_spef [input_file $::env(MCI_FLAT_TOP_SPEF)]
foreach inst $instances {
  read_spef -path $inst [input_file $::env(MCI_FLAT_BLOCK_SPEF)]
}

# Every net with a load must carry parasitics, or the SPEF of some level
# was not read in full. Open outputs (spare buffers, unused adder carries)
# have no wire to extract and are left out.
report_parasitic_annotation -report_unannotated > $out.annotation
set file [open $out.annotation]
set lines [split [read $file] "\n"]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  error "flat_timing: no annotation count in $out.annotation"
}
set missing {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net]]
  if {$loads > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "flat_timing: [llength $missing] drivers without parasitics, first [lindex $missing 0], see $out.annotation"
}

# =============================================================================
# Reports
# =============================================================================

set file [open $out.rpt w]
puts $file "corner $corner"
puts $file "mode $mode"
puts $file [format "setup_wns %.2f" [worst_slack -max]]
puts $file [format "setup_tns %.2f" [total_negative_slack -max]]
puts $file [format "hold_wns %.2f" [worst_slack -min]]
puts $file [format "hold_tns %.2f" [total_negative_slack -min]]
close $file

report_checks -path_delay max -group_path_count 5 -format end > $out.setup
report_checks -path_delay min -group_path_count 5 -format end > $out.hold
report_checks -path_delay max -digits 1 >> $out.setup
report_checks -path_delay min -digits 1 >> $out.hold
report_clock_skew -setup >  $out.clocks
report_clock_skew -hold  >> $out.clocks
