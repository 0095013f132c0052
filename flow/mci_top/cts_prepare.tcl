# -----------------------------------------------------------------------------
# cts_prepare.tcl  Top level edits before the clock tree
# -----------------------------------------------------------------------------

source $::env(MCI_COMMON)/cts_prepare.tcl
source $::env(MCI_FLOW)/reset_bypass.tcl
