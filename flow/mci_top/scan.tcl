# -----------------------------------------------------------------------------
# scan.tcl  Stitch the top's own chains
# -----------------------------------------------------------------------------

source $::env(MCI_COMMON)/scan_stitch.tcl
source $::env(MCI_FLOW)/scan_top.tcl
