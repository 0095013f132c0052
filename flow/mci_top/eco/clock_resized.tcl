# -----------------------------------------------------------------------------
# clock_resized.tcl  ECO clock listing with one clock buffer one size up
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl
source $::env(MCI_FLOW)/eco/clock_network.tcl

read_db [eco_input $::env(MCI_ECO_DIR)/5_final.odb]
set block [ord::get_db_block]

# The first BUFx4 of the tree becomes a BUFx8, in this session only
set network [clock_network_walk $block $::env(MCI_ECO_CLOCK_PORTS)]
foreach name [lsort [dict keys [dict get $network cells]]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
    utl::info FLW 962 "Clock test: $name resized to BUFx8_ASAP7_75t_R"
    break
  }
}
clock_network_write $block $::env(MCI_ECO_CLOCK_PORTS) $::env(MCI_ECO_DIR)/clock_resized.txt
