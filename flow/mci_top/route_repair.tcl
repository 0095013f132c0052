# -----------------------------------------------------------------------------
# route_repair.tcl  Timing repaired on the extracted routed layout
# -----------------------------------------------------------------------------

# The global routes misjudge the clock's trunks, so the layout is repaired
# here, on its extraction. The repair can take out the buffer behind an
# input port, which sign-off's electrical check asks for (wr_bvalid and
# wr_bresp[1] on one layout), so each input port whose net meets a cell
# other than a buffer first gets a buffer of MCI_ROUTE_PORT_BUFFER, placed
# and routed with every other cell locked. Every corner reads the same
# SPEF (ASAP7 has one set of extraction rules). Then setup, hold and the
# electrical limits are repaired in rounds that route and extract again
# and are undone where they lose. Hold is repaired at the ends that miss
# MCI_ROUTE_HOLD_MARGIN only: padding the ends that met it as well added
# 345 hold buffers on one layout, two of them on long wires in the
# pass-through corridor whose slew at SS then broke the 320 ps limit in
# sign-off.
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

proc route_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $before
}

# New and resized cells are legalized with every other cell locked, the
# nets on their pins and those in extra lose their wires, and the router
# routes them again; returns {added resized rerouted}
proc route_legalize {block before {extra {}}} {
  set changed $extra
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
  list $count_added $count_resized $cleared
}

set before [route_snapshot $block]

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

# Hold at the input ports read up to 7 ps worse at sign-off than on this
# extraction (fill_rdata capture registers, -2.1 against +5.0 ps at FF),
# since the two pick their reference registers apart. For the repair, the
# inputs of MCI_ROUTE_PORT_HOLD_CLOCK named in MCI_ROUTE_PORT_HOLD_PORTS
# may also arrive MCI_ROUTE_PORT_HOLD_MARGIN ps before that clock's mean.
if {[info exists ::env(MCI_ROUTE_PORT_HOLD_PORTS)]} {
  set ::clock_tree_built 1
  read_sdc $::env(MCI_SDC)
  set_propagated_clock [all_clocks]
  set_input_delay {*}[at_mean_arrival $::env(MCI_ROUTE_PORT_HOLD_CLOCK)] -min -add_delay \
    [expr {-$::env(MCI_ROUTE_PORT_HOLD_MARGIN)}] \
    [get_ports -filter "direction == input" $::env(MCI_ROUTE_PORT_HOLD_PORTS)]
}

# With the test mode lifted, as for the tree's repair, the reset ports'
# paths through the synchronizers' scan bypasses are timed too, which
# shift mode bounds by the asynchronous inputs' limit
if {[info exists ::env(MCI_TEST_MODE)]} {
  unset_case_analysis [get_ports $::env(MCI_TEST_MODE)]
}

set file [open $rpt w]
set hold_before [worst_hold]
puts $file "port_buffers [llength $port_buffers] [join $port_buffers { }]"
puts $file [format "hold_before_ps %.2f" $hold_before]

# Port buffers are placed and routed first; then setup, hold and the
# electrical limits are repaired on the extraction, in rounds that route
# and extract again and are undone where they lose
set totals {0 0 0}
if {[llength $port_buffers]} {
  set totals [route_legalize $block $before]
  route_extract $spef
}
# Register clock pins over MCI_ROUTE_CLOCK_SLEW ps on the extraction have
# their leaf split (clock_split.tcl), up to two rounds that route and
# extract again, before the repair and once more after it
proc route_split_clock {block spef rounds} {
  set splits 0
  if {![info exists ::env(MCI_ROUTE_CLOCK_SLEW)]} {
    return $splits
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set before [route_snapshot $block]
    set nets [split_clock_leaves $::env(MCI_ROUTE_CLOCK_SLEW) $::env(REPORTS_DIR)/5_route_clock_split.rpt]
    if {![llength $nets]} {
      break
    }
    route_legalize $block $before $nets
    route_extract $spef
    incr splits [expr {[llength [$block getInsts]] - [dict size $before]}]
  }
  return $splits
}
if {[info exists ::env(MCI_ROUTE_CLOCK_SLEW)]} {
  source $::env(MCI_COMMON)/clock_split.tcl
  close [open $::env(REPORTS_DIR)/5_route_clock_split.rpt w]
}
set clock_splits [route_split_clock $block $spef 2]

set before [route_snapshot $block]
repair_routed_timing -rounds $::env(MCI_ROUTE_REPAIR_ROUNDS) \
  -setup_margin $::env(MCI_ROUTE_SETUP_MARGIN) -hold_margin $::env(MCI_ROUTE_HOLD_MARGIN) \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lset totals 0 [expr {[lindex $totals 0] + 1}]
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lset totals 1 [expr {[lindex $totals 1] + 1}]
  }
}
route_extract $spef
incr clock_splits [route_split_clock $block $spef 1]
set hold_after [worst_hold]
lassign $totals count_added count_resized cleared
puts $file "added $count_added"
puts $file "resized $count_resized"
puts $file "nets_rerouted_for_ports $cleared"
puts $file "clock_leaf_splits $clock_splits"
puts $file [format "hold_after_ps %.2f" $hold_after]
close $file
utl::info FLW 971 [format "Route repair: %d port buffers, %d cells added in all, %d resized; worst hold %.2f -> %.2f ps" \
  [llength $port_buffers] $count_added $count_resized $hold_before $hold_after]
