# -----------------------------------------------------------------------------
# global_route.tcl  Repair once more on the global routes
# -----------------------------------------------------------------------------

# The flow's own repair leaves its routes in place. A full route again at
# this point once cleared a few edges over the reserve, but with clock nets
# on their own layers it took the top from 38 edges over to 336, and hold
# and setup moved by up to 80 ps, so the repair below starts from the
# flow's incremental routes and routes its own cells incrementally.
global_route -start_incremental
estimate_parasitics -global_routing

# Drivers of register clock pins over MCI_CLOCK_LEAF_SLEW_ROUTED on the
# global routes are made larger before the repair, which also sees them
if {[info exists ::env(MCI_CLOCK_LEAF_SLEW_ROUTED)]} {
  source $::env(MCI_COMMON)/clock_leaves.tcl
  size_clock_leaves $::env(MCI_CLOCK_LEAF_SLEW_ROUTED) -global_routing
}
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

set rpt $::env(REPORTS_DIR)/5_global_route_repaired.rpt
report_worst_slack -max -digits 2  > $rpt
report_worst_slack -min -digits 2  >> $rpt
report_tns -max -digits 2          >> $rpt
report_tns -min -digits 2          >> $rpt
