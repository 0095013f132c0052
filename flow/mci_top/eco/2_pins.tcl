# -----------------------------------------------------------------------------
# 2_pins.tcl  Write channel pins to the east edge
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl

read_db [eco_input $::env(MCI_ECO_DIR)/1_open.odb]
set block [ord::get_db_block]

# Pins move inside an incremental session, so that their nets get new guides
global_route -start_incremental
source $::env(MCI_FLOW)/pins.tcl
global_route -end_incremental

set moved {}
foreach bterm [$block getBTerms] {
  if {[string match $::env(MCI_PIN_MOVE) [$bterm getName]]} {
    lappend moved [[$bterm getNet] getName]
  }
}
eco_note_nets 2_pins $moved
utl::info FLW 952 "ECO pins: [llength $moved] nets rerouted globally"
eco_save 2_pins
