# -----------------------------------------------------------------------------
# final_corners.tcl  Extracted timing of the final layout by corner
# -----------------------------------------------------------------------------

# The stock report annotates one corner; ASAP7 has one set of extraction
# rules, so the same SPEF is read for each corner in turn
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set rpt $::env(REPORTS_DIR)/6_final_corners.rpt
set file [open $rpt w]
puts $file "Final timing by corner, extracted parasitics"
close $file

proc corner_heading {rpt text} {
  set file [open $rpt a]
  puts $file $text
  close $file
}

foreach corner $::env(CORNERS) {
  corner_heading $rpt "\n==== corner $corner\n-- setup"
  report_check_types -max_delay -corner $corner                             >> $rpt
  corner_heading $rpt "-- hold"
  report_check_types -min_delay -corner $corner                             >> $rpt
  corner_heading $rpt "-- limits"
  report_check_types -max_slew -max_capacitance -violators -corner $corner  >> $rpt
  corner_heading $rpt "-- clocks"
  report_clock_skew -setup -corner $corner                                  >> $rpt
  report_clock_skew -hold -corner $corner                                   >> $rpt
  report_clock_latency -corner $corner                                      >> $rpt
}
