# -----------------------------------------------------------------------------
# tapcell.tcl  Well taps and end caps
# -----------------------------------------------------------------------------

# Sign-off allows 30 um between a cell and a tap along both wells; a tap
# distance of 25 um stays inside it. End caps are tap cells too, so the
# short rows in the bank channels are tapped at both ends.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
