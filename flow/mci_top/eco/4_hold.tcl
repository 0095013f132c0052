# -----------------------------------------------------------------------------
# 4_hold.tcl  Hold of the fill read data inputs at FF, on the routed ECO
# -----------------------------------------------------------------------------

# The session holds the fast corner alone (MCI_ECO_REPORT_CORNER), as
# sign-off times one corner a run: the input delays' reference pins then
# read the fast corner's arrivals. With both corners loaded, the finish
# stage read the fill read data's hold at FF as +16.7 ps where sign-off
# read -0.25 ps at fill_rdata[329], whose capture register is clocked 48 ps
# after the reference register at FF. Each fill read data input whose hold
# at FF is under MCI_ECO_FILL_HOLD_MARGIN ps gets a delay buffer of
# MCI_ECO_FILL_HOLD_BUFFER in front of its capture register's data pin;
# the buffers are legalized with every other cell locked, and their nets
# are routed again.
source $::env(MCI_FLOW)/eco/load.tcl
source $::env(MCI_FLOW)/eco/report.tcl
source [file join $::env(MCI_FLOW) .. common output_delay.tcl]

if {$::env(MCI_ECO_REPORT_CORNER) ne "fast"} {
  error "eco: the hold stage runs with the fast corner alone"
}
eco_load 4_route
set block [ord::get_db_block]
set out   $::env(MCI_ECO_DIR)
set dbu   [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [eco_input $::env(MCI_ECO_RCX_RULES)]
write_spef $out/4_hold_before.spef
read_spef -corner fast $out/4_hold_before.spef
data_side_outputs_begin
eco_read_constraints $::env(MCI_ECO_SDC)
data_side_outputs_end

set margin $::env(MCI_ECO_FILL_HOLD_MARGIN)
set ends [eco_paths fill_read min fast 2000]
if {![llength $ends]} {
  error "eco: no hold path from the fill read data at fast"
}
set before [get_property [lindex $ends 0] slack]

set pins {}
foreach path $ends {
  if {[get_property $path slack] >= $margin} {
    continue
  }
  lappend pins [get_full_name [get_property $path endpoint]]
}
set pins [lsort -unique $pins]

set report [open $out/4_hold.txt w]
puts $report [format "fill_read_hold_fast_before_ps %.2f" $before]
puts $report "margin_ps $margin"
puts $report "buffers [llength $pins]"

# Nets that lose a pin or gain a buffer lose their wires
set changed {}
set added {}
set index 0
foreach name $pins {
  set pin  [get_pins $name]
  set net  [get_nets -of_objects $pin]
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  lappend changed [get_full_name $net]
  while {[$block findInst eco_fill_hold_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $::env(MCI_ECO_FILL_HOLD_BUFFER) -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_fill_hold_$index -net_name eco_fill_hold_net_$index
  set buffer [lindex [lsort [lmap i [$block getInsts] {
    expr {[string match eco_fill_hold_$index* [$i getName]] ? [$i getName] : [continue]}}]] 0]
  if {$buffer eq ""} {
    error "eco: no buffer inserted before $name"
  }
  lappend added $buffer
  foreach iterm [[$block findInst $buffer] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed [[$iterm getNet] getName]
    }
  }
  puts $report [format "buffer %s before %s" $buffer $name]
}

if {[llength $added]} {
  # Legalized with every other cell locked
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getName] ni $added && [$inst getPlacementStatus] ne "FIRM" && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach name $added {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  global_connect

  global_route -start_incremental
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/4_hold_drc.rpt -verbose 1
}
eco_note_nets 4_hold [lsort -unique $changed]
eco_save 4_hold

# The stage fails on any violation left in the router's report
if {[llength $added]} {
  set file [open $out/4_hold_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$violations} {
    error "eco: $violations routing violations left, see $out/4_hold_drc.rpt"
  }
}
close $report
utl::info FLW 967 [format "ECO fill read hold at FF: %d buffers for ends under %.1f ps (worst %.2f ps)" \
  [llength $added] $margin $before]
