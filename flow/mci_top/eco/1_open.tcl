# -----------------------------------------------------------------------------
# 1_open.tcl  ECO start: base database, fillers out, band freed
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl
source $::env(MCI_FLOW)/eco/clock_network.tcl

read_db [eco_input $::env(MCI_ECO_BASE_DB)]
set block [ord::get_db_block]
set out   $::env(MCI_ECO_DIR)

# Base records
clock_network_write $block $::env(MCI_ECO_CLOCK_PORTS) $out/clock_base.txt
eco_write_cells $block $out/cells_base.txt

# Fillers out
remove_fillers

# M6 band obstruction
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$obstruction isExceptPGNetsObstruction]} {
    utl::info FLW 951 [format "ECO band removed: M6 %.2f %.2f %.2f %.2f um" \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    set file [open $out/band.txt w]
    puts $file [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    close $file
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  error "eco: expected one M6 band obstruction, found $removed"
}

eco_save 1_open
