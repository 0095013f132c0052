# -----------------------------------------------------------------------------
# route_repair.tcl  Last hold misses repaired on the routed layout
# -----------------------------------------------------------------------------

# Extraction after the detailed route can read hold under zero where the
# global routes read the margin: one fill read data capture register went
# from over +12.5 ps on the global routes to -5.9 ps at SS once extracted.
# And the repair on the global routes can take out the buffer behind an
# input port, which sign-off's electrical check asks for: it did so at
# wr_bvalid and wr_bresp[1] on one layout. So each input port whose net
# meets a cell other than a buffer first gets a buffer of
# MCI_ROUTE_PORT_BUFFER; then the routed layout is extracted, every corner
# reads the same SPEF (ASAP7 has one set of extraction rules), and where
# hold misses MCI_ROUTE_HOLD_MARGIN it is repaired to it, at the ends that
# miss only, with no setup path taken under zero. Padding the ends that
# met the margin as well added 345 hold buffers on one layout, two of them
# on long wires in the pass-through corridor whose slew at SS then broke
# the 320 ps limit in sign-off. Only the new and resized cells are
# legalized, the nets on their pins lose their wires, and the router routes
# those again. With neither a port buffer nor a hold miss the layout stays
# as it is.
set block [ord::get_db_block]
set rpt   $::env(REPORTS_DIR)/5_route_repair.rpt
set spef  $::env(RESULTS_DIR)/5_2_route_repair.spef

proc route_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
route_extract $spef

proc worst_hold {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "route_repair: no hold path found"
  }
  return $worst
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Input ports whose net meets logic with no buffer between; clock ports and
# ports without loads stay as they are
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(MCI_ROUTE_PORT_BUFFER) \
      -buffer_name route_port_buffer
    lappend port_buffers [$bterm getName]
  }
}

set file [open $rpt w]
set hold_before [worst_hold]
puts $file "port_buffers [llength $port_buffers] [join $port_buffers { }]"
puts $file [format "hold_before_ps %.2f" $hold_before]
if {$hold_before >= 0 && ![llength $port_buffers]} {
  puts $file "repair none"
  close $file
  utl::info FLW 971 [format "Route repair: worst hold %.2f ps, every input port buffered, nothing to repair" $hold_before]
  return
}
if {$hold_before < $::env(MCI_ROUTE_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(MCI_ROUTE_HOLD_MARGIN) -setup_margin 0 \
    -hold_missed_only -skip_pin_swap -skip_gate_cloning -skip_last_gasp
}

# New and resized cells are legalized with every other cell locked
set changed {}
set count_added 0
set count_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr count_added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr count_resized
  } else {
    $inst setPlacementStatus LOCKED
    continue
  }
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}

global_route -start_incremental
set cleared 0
foreach net [lsort -unique $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt

route_extract $spef
set hold_after [worst_hold]
puts $file "added $count_added"
puts $file "resized $count_resized"
puts $file "nets_rerouted $cleared"
puts $file [format "hold_after_ps %.2f" $hold_after]
close $file
utl::info FLW 971 [format "Route repair: %d port buffers, %d cells added in all, %d resized, %d nets routed again; worst hold %.2f -> %.2f ps" \
  [llength $port_buffers] $count_added $count_resized $cleared $hold_before $hold_after]
