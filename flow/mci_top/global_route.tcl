# -----------------------------------------------------------------------------
# global_route.tcl  Clock leaves and repair on the global routes
# -----------------------------------------------------------------------------

# The routes stay as the flow left them. A full route again at this point
# once cleared a few edges over the reserve, but with clock nets on their
# own layers it took the top from 38 edges over to 336, and hold and setup
# moved by up to 80 ps.
global_route -start_incremental
estimate_parasitics -global_routing

# Drivers of register clock pins over MCI_CLOCK_LEAF_SLEW_ROUTED on the
# global routes are made larger
if {[info exists ::env(MCI_CLOCK_LEAF_SLEW_ROUTED)]} {
  source $::env(MCI_COMMON)/clock_leaves.tcl
  size_clock_leaves $::env(MCI_CLOCK_LEAF_SLEW_ROUTED) -global_routing
}

# On the global routes the clock's trunk stages read up to twice the delay
# that extraction gives them after detailed routing (109 ps against 52 at
# FF for one BUFx6f), and setup repair pads hold as it goes, so a repair
# here put in thousands of hold buffers on paths that extraction finds far
# clear, and slew repair strings of small buffers on setup paths. With
# MCI_GRT_REPAIR at 0 this stage repairs nothing (the flow's own repair is
# skipped by SKIP_INCREMENTAL_REPAIR), and setup, hold and the limits are
# repaired on the extraction after detailed routing (route_repair.tcl).
if {$::env(MCI_GRT_REPAIR)} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

set rpt $::env(REPORTS_DIR)/5_global_route_repaired.rpt
report_worst_slack -max -digits 2  > $rpt
report_worst_slack -min -digits 2  >> $rpt
report_tns -max -digits 2          >> $rpt
report_tns -min -digits 2          >> $rpt
