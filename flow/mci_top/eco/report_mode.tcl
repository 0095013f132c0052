# -----------------------------------------------------------------------------
# report_mode.tcl  ECO stage timing in one mode
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl
source $::env(MCI_FLOW)/eco/report.tcl

eco_load $::env(MCI_ECO_REPORT_STAGE)
eco_read_constraints $::env(MCI_ECO_REPORT_SDC)

# Global routes before the detailed route, the stage's extraction after it
if {$::env(MCI_ECO_REPORT_SPEF) eq ""} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner [eco_input $::env(MCI_ECO_REPORT_SPEF)]
  }
}
report_eco_groups $::env(MCI_ECO_DIR)/$::env(MCI_ECO_REPORT_STAGE)_$::env(MCI_ECO_REPORT_MODE)
