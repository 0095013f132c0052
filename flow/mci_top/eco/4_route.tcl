# -----------------------------------------------------------------------------
# 4_route.tcl  Changed nets routed again, globally and in detail
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl

eco_load 3_repair
eco_read_constraints $::env(MCI_ECO_SDC)
set block [ord::get_db_block]
set out   $::env(MCI_ECO_DIR)

set names {}
foreach stage {2_pins 3_repair} {
  set file [open [eco_input $out/changed_nets_$stage.txt] r]
  lappend names {*}[split [string trim [read $file]] "\n"]
  close $file
}
set names [lsort -unique $names]

# Wires of every net whose pins were moved, added or resized; their guides
# come from the incremental sessions of the earlier stages
global_route -start_incremental
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
global_route -end_incremental
utl::info FLW 957 "ECO route: wires of $cleared of [llength $names] changed nets taken out"

detailed_route -output_drc $out/4_route_drc.rpt -verbose 1
eco_save 4_route

# The stage fails on any violation left in the router's report
set file [open $out/4_route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations} {
  error "eco: $violations routing violations left, see $out/4_route_drc.rpt"
}
