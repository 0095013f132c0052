# -----------------------------------------------------------------------------
# grt_reroute.tcl  Global route again once repair is done
# -----------------------------------------------------------------------------

# The flow routes the cells that repair adds incrementally, in a few passes,
# and that left up to six gcell edges over next to the banks, where a full
# route left none to two. Route the whole design once more and write the
# guides again.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

set rpt $::env(REPORTS_DIR)/5_global_route_final.rpt
report_worst_slack -max -digits 2  > $rpt
report_worst_slack -min -digits 2  >> $rpt
report_tns -max -digits 2          >> $rpt
report_tns -min -digits 2          >> $rpt
