# -----------------------------------------------------------------------------
# block_views.tcl  Routed block's timing view and abstract, one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which hides hold misses at the top
foreach lib $::env(MCI_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(MCI_VIEW_DB)

# Port delays follow the tree, as in the flow after clock tree synthesis.
# The SDC has no set_driving_cell, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(MCI_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MCI_VIEW_SPEF)

# =============================================================================
# Corner report
# =============================================================================

set corner $::env(MCI_VIEW_CORNER)
set out    $::env(MCI_VIEW_OUT)
set rpt    $out/mci_part_$corner.rpt

set worst_slew 0.0
set worst_pin  ""
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
}

set file [open $rpt w]
puts $file "corner $corner"
puts $file [format "clock_pin_slew_max  %8.2f  %s" $worst_slew $worst_pin]
close $file
report_worst_slack -max -digits 2  >> $rpt
report_worst_slack -min -digits 2  >> $rpt
report_tns -max -digits 2          >> $rpt
report_tns -min -digits 2          >> $rpt
report_clock_skew -setup -digits 2 >> $rpt
report_clock_skew -hold -digits 2  >> $rpt
report_clock_latency -digits 2     >> $rpt
report_check_types -max_slew -max_capacitance -violators >> $rpt
report_checks -path_delay min -group_path_count 5 -format end >> $rpt

# =============================================================================
# Views
# =============================================================================

# The model holds the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mci_part_$corner -cell_name mci_part $out/mci_part_$corner.lib

# Every layer that the block uses is blocked over its whole area
if {[info exists ::env(MCI_VIEW_LEF)] && $::env(MCI_VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(MCI_VIEW_LEF)
}
