# -----------------------------------------------------------------------------
# timing.tcl  Slack and area of a saved stage at one corner
# -----------------------------------------------------------------------------

foreach lib $::env(MCI_REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(MCI_REPORT_DB)
read_sdc $::env(MCI_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(MCI_REPORT_OUT)
report_wns -digits 1                          > $out.wns
report_tns -digits 1                          > $out.tns
report_wns -min -digits 1                     > $out.hold_wns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out.setup
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical
report_design_area                            > $out.area
check_setup -verbose                          > $out.check_setup
