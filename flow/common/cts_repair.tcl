# -----------------------------------------------------------------------------
# cts_repair.tcl  Macro clocks on the tree, port budgets, repair
# -----------------------------------------------------------------------------

# =============================================================================
# Clock network queries
# =============================================================================

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Port behind a net through buffers and inverters, with the inversion count;
# a clock gate or any other cell ends the walk with no port
proc tree_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^INV} $cell]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =============================================================================
# Macro clock pins onto the register tree
# =============================================================================

# Leaf nets of the tree that reach each clock port through buffers and an
# even number of inverters, so ungated and in phase; only buffered leaves,
# whose input net is in phase too
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![drives_registers $net]} {
    continue
  }
  set root [tree_root $net]
  if {[llength $root] == 2 && [lindex $root 1] % 2 == 0} {
    dict lappend leaves [lindex $root 0] [list [$driver getInst] {*}[iterm_center $driver]]
  }
}

# Each macro clock pin gets a buffer of its own, fed MCI_MACRO_CLOCK_LEVELS
# buffers above the nearest leaf. A feed that high can stand 130 um from the
# bank, and one BUFx4 at the feed left 200 ps of slew at the bank's pin,
# while one beside the bank slowed the feed's tree buffer by 80 ps. So where
# MCI_MACRO_CLOCK_DRIVER names a cell, that cell stands at the feed and
# drives the long wire, and the pin's own buffer stands beside the bank.
set levels [expr {[info exists ::env(MCI_MACRO_CLOCK_LEVELS)] ? $::env(MCI_MACRO_CLOCK_LEVELS) : 0}]
set driver_cell [expr {[info exists ::env(MCI_MACRO_CLOCK_DRIVER)] ? $::env(MCI_MACRO_CLOCK_DRIVER) : ""}]
set report {}
set ::macro_feeds {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm port
  set inst [$iterm getInst]
  if {![dict exists $leaves $port]} {
    error "cts_repair: no leaf of the $port tree for [$inst getName]"
  }
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $port] {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }

  # The leaf's own net, its input and the nets above it, latest first
  set ancestors [list [[$best findITerm Y] getNet] [[$best findITerm A] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set driver [tree_driver [lindex $ancestors end]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend ancestors [[[$driver getInst] findITerm A] getNet]
  }
  set chosen [expr {min($levels + 1, [llength $ancestors] - 1)}]
  set feed [lindex $ancestors $chosen]
  $iterm connect $feed
  lassign [iterm_center [tree_driver $feed]] feed_x feed_y
  set clock_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]

  if {$driver_cell eq ""} {
    insert_buffer -buffer_cell $::env(MCI_MACRO_CLOCK_BUFFER) -load_pins $clock_pin \
      -location [list [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}]] \
      -buffer_name macro_clkbuf -net_name macro_clknet
  } else {
    insert_buffer -buffer_cell $::env(MCI_MACRO_CLOCK_BUFFER) -load_pins $clock_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_clkbuf -net_name macro_clknet
    set pin_buffer [[tree_driver [$iterm getNet]] getInst]
    insert_buffer -buffer_cell $driver_cell -load_pins [get_pins [$pin_buffer getName]/A] \
      -location [list [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}]] \
      -buffer_name macro_clkdrv -net_name macro_clkwire
    set feed_buffer [[tree_driver [[$pin_buffer findITerm A] getNet]] getInst]
    dict set ::macro_feeds [$inst getName] [list $ancestors $chosen $feed_buffer $clock_pin]
  }
  lappend report [format "%-32s %-28s %-28s %6.1f um %6.1f um" [$inst getName] [$best getName] \
    [$feed getName] [expr {$best_distance / double($dbu)}] \
    [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]]
}
utl::info FLW 911 "Macro clocks: [llength $report] clock pins buffered from the register tree."

# =============================================================================
# Port budgets against the built tree
# =============================================================================

# The SDC measures port delays from the mean register arrival once the tree
# is marked built; SDC_FILE is unset by this stage, so MCI_SDC names it
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(MCI_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Macro clock balance
# =============================================================================

# Tree depth differs from leaf to leaf, so a feed a fixed number of levels up
# clocked some banks 50 ps after the registers that they talk to and others
# 24 ps before. Each macro fed through a driver moves its feed a level up or
# down while it arrives more than MCI_MACRO_CLOCK_BALANCE ps from the mean
# arrival of those registers, and a move that does not bring it closer is
# taken back.
proc macro_peer_mean {clock_pin} {
  set cell    [get_cells -of_objects $clock_pin]
  set inputs  {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin liberty_port]
    if {$port eq "" || [get_property $port is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set peers {}
  if {[llength $inputs]} {
    lappend peers {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend peers {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set total 0.0
  set count 0
  foreach peer $peers {
    set master [[ord::get_db] findMaster [get_property $peer ref_name]]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $peer] {
      set port [get_property $pin liberty_port]
      if {$port ne "" && [get_property $port is_clock]} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

proc macro_offset {name} {
  lassign [dict get $::macro_feeds $name] ancestors chosen feed_buffer clock_pin
  set mean [macro_peer_mean $clock_pin]
  if {$mean eq ""} {
    return 0.0
  }
  return [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
}

proc move_macro_feed {name level} {
  lassign [dict get $::macro_feeds $name] ancestors chosen feed_buffer clock_pin
  set net   [lindex $ancestors $level]
  set input [$feed_buffer findITerm A]
  $input disconnect
  $input connect $net
  set driver [tree_driver $net]
  if {$driver ne "NULL"} {
    $feed_buffer setLocation {*}[iterm_center $driver]
  }
  dict set ::macro_feeds $name [list $ancestors $level $feed_buffer $clock_pin]
}

if {[info exists ::env(MCI_MACRO_CLOCK_BALANCE)] && [dict size $::macro_feeds]} {
  set bound $::env(MCI_MACRO_CLOCK_BALANCE)
  set moves 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set tried {}
    foreach name [dict keys $::macro_feeds] {
      lassign [dict get $::macro_feeds $name] ancestors chosen
      set offset [macro_offset $name]
      set level $chosen
      if {$offset > $bound && $chosen < [llength $ancestors] - 1} {
        incr level
      } elseif {$offset < -$bound && $chosen > 0} {
        incr level -1
      }
      if {$level != $chosen} {
        lappend tried [list $name $chosen $offset]
        move_macro_feed $name $level
      }
    }
    if {![llength $tried]} {
      break
    }
    estimate_parasitics -placement
    foreach entry $tried {
      lassign $entry name previous before
      set after [macro_offset $name]
      if {abs($after) >= abs($before)} {
        move_macro_feed $name $previous
      } else {
        incr moves
      }
    }
    estimate_parasitics -placement
  }
  set file [open $::env(REPORTS_DIR)/4_cts_macro_clock.rpt w]
  puts $file "macro                                              level  offset (ps)"
  foreach name [dict keys $::macro_feeds] {
    lassign [dict get $::macro_feeds $name] ancestors chosen
    puts $file [format "%-50s %5d  %8.2f" $name [expr {$chosen - 1}] [macro_offset $name]]
  }
  close $file
  utl::info FLW 913 "Macro clocks: $moves feeds moved to balance the macros against their registers."
}

# =============================================================================
# Scan enable
# =============================================================================

# The functional SDC holds scan_en at 0, which hides its net from buffering
# and repair, and shift-mode hold at SE then failed at sign-off. The flow
# times it for hold from here on. Its setup is left to shift mode, because
# the functional link budget made the early-clocked clock gates miss by
# 35 ps on a path that never toggles in functional mode.
set scan_enable [get_ports $::env(MCI_SCAN_ENABLE)]
unset_case_analysis $scan_enable
set_false_path -setup -from $scan_enable
insert_buffer -net [get_nets -of_objects $scan_enable] -buffer_cell $::env(MCI_PORT_BUFFER) \
  -buffer_name scan_enable_port -net_name scan_enable_port

# Where MCI_BLOCK_SCAN_DELAY names a cell and a count, each hardened
# block's scan enable pin gets that many of the cell in series beside it.
# The block's timing view read hold at its scan enable pin some 8 ps better
# than flat timing with the block's own parasitics, and flat timing with
# sign-off's parasitics missed by 3.7 ps at FF. Functional mode holds
# scan_en constant, and shift mode has some 190 ps of setup in hand.
if {[info exists ::env(MCI_BLOCK_SCAN_DELAY)]} {
  lassign $::env(MCI_BLOCK_SCAN_DELAY) delay_cell delay_count
  set delayed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $::env(MCI_SCAN_ENABLE)]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [iterm_center $iterm] x y
    for {set i 0} {$i < $delay_count} {incr i} {
      insert_buffer -buffer_cell $delay_cell \
        -load_pins [get_pins [$inst getName]/$::env(MCI_SCAN_ENABLE)] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name block_scan_delay -net_name block_scan_delay
      incr delayed
    }
  }
  utl::info FLW 912 "Block scan enables: $delayed delay cells."
}

# Where MCI_TEST_MODE names a test mode port, its case analysis is lifted
# as well. Held at 0 it hides the reset ports' paths through the scan
# bypasses of the reset synchronizers, which shift mode bounds by the
# asynchronous inputs' limit.
if {[info exists ::env(MCI_TEST_MODE)]} {
  unset_case_analysis [get_ports $::env(MCI_TEST_MODE)]
}

# =============================================================================
# Output register clock budget
# =============================================================================

# Where MCI_OUTPUT_CLOCK_PORTS names output ports, the registers that drive
# them may be clocked at most MCI_OUTPUT_CLOCK_BUDGET ps after the mean
# arrival of the registers of MCI_OUTPUT_CLOCK, from which the port
# budgets count.
# While their mean is later, each leaf buffer that clocks none but them
# takes its input from one level higher up, skipping its parent buffer,
# and a pass that brings the mean no closer is taken back. Where
# MCI_PORT_CLOCK_FLOOR is set (ps), a raised leaf whose earliest register
# then stands more than that before the clock's mean arrival is put back
# at once: sign-off holds registers on port paths within 5 % of the period
# of the mean (44.4 ps for clk_core), and a leaf raised past that gains
# nothing, since the write outputs' worst path starts at a register that
# shares its leaf and stays late. The offsets are written to
# 4_cts_output_clock.rpt.
proc clock_pin_arrivals {cells} {
  set arrivals {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin liberty_port]
      if {$port ne "" && [get_property $port is_clock]} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  return $arrivals
}

proc mean_of {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_clock_offset {} {
  set own [mean_of [clock_pin_arrivals $::output_registers]]
  set all [mean_of [clock_pin_arrivals $::clock_registers]]
  if {$own eq "" || $all eq ""} {
    error "cts_repair: no clock arrival at the output registers or their clock's registers"
  }
  return [expr {$own - $all}]
}

# Registers at the ports of a direction: those that drive the outputs or
# those that the inputs reach first
proc port_registers {ports direction} {
  if {$direction eq "output"} {
    set cells [get_fanin -to $ports -startpoints_only -only_cells -flat]
  } else {
    set cells [get_fanout -from $ports -endpoints_only -only_cells -flat]
  }
  set names {}
  foreach cell $cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]
        && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}

# Clock pin arrival of the earliest register that a leaf buffer clocks
proc leaf_earliest {leaf} {
  set earliest ""
  set net [[$leaf findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [clock_pin_arrivals [get_cells [[$iterm getInst] getName]]]
    foreach value $arrival {
      if {$earliest eq "" || $value < $earliest} {
        set earliest $value
      }
    }
  }
  return $earliest
}

proc raise_port_registers {pattern direction clock budget report} {
  set block [ord::get_db_block]
  set ports [get_ports -filter "direction == $direction" $pattern]
  set names [port_registers $ports $direction]
  set clock_nets {}
  foreach name $names {
    lappend clock_nets [[[$block findInst $name] findITerm CLK] getNet]
  }
  set ::output_registers [get_cells $names]
  set ::clock_registers {}
  foreach register [all_registers -edge_triggered -cells -clock [get_clocks $clock]] {
    set master [[ord::get_db] findMaster [get_property $register ref_name]]
    if {$master ne "NULL" && ![$master isBlock]} {
      lappend ::clock_registers $register
    }
  }

  # Leaf buffers whose every load is one of these registers
  set own [dict create]
  foreach name $names {
    dict set own $name 1
  }
  set leaves {}
  foreach net [lsort -unique $clock_nets] {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $own [[$iterm getInst] getName]]} {
        set only 0
      }
    }
    if {$only} {
      lappend leaves [$driver getInst]
    }
  }

  set start  [output_clock_offset]
  set raised 0
  set put_back 0
  set floor ""
  if {[info exists ::env(MCI_PORT_CLOCK_FLOOR)]} {
    set floor $::env(MCI_PORT_CLOCK_FLOOR)
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set before [output_clock_offset]
    if {$before <= $budget} {
      break
    }
    set moved {}
    foreach leaf $leaves {
      set input  [$leaf findITerm A]
      set net    [$input getNet]
      set parent [tree_driver $net]
      if {$parent eq "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$parent getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [tree_driver $upper] eq "NULL"} {
        continue
      }
      $input disconnect
      $input connect $upper
      lappend moved [list $input $net]
    }
    estimate_parasitics -placement
    if {$floor ne "" && [llength $moved]} {
      set mean  [mean_of [clock_pin_arrivals $::clock_registers]]
      set kept  {}
      set back  0
      foreach entry $moved {
        lassign $entry input net
        set earliest [leaf_earliest [$input getInst]]
        if {$earliest ne "" && $earliest < $mean - $floor} {
          $input disconnect
          $input connect $net
          incr back
        } else {
          lappend kept $entry
        }
      }
      if {$back} {
        set moved $kept
        incr put_back $back
        estimate_parasitics -placement
      }
    }
    if {![llength $moved] || [output_clock_offset] >= $before} {
      foreach entry $moved {
        lassign $entry input net
        $input disconnect
        $input connect $net
      }
      estimate_parasitics -placement
      break
    }
    incr raised [llength $moved]
  }
  set offset [output_clock_offset]
  set file [open $report w]
  puts $file "ports                $pattern"
  puts $file "registers            [llength $names]"
  puts $file "leaf buffers         [llength $leaves]"
  puts $file "leaves raised        $raised"
  puts $file "leaves put back      $put_back (floor [expr {$floor eq "" ? "none" : "$floor ps"}])"
  set earliest ""
  foreach leaf $leaves {
    set value [leaf_earliest $leaf]
    if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
      set earliest $value
    }
  }
  if {$earliest ne ""} {
    puts $file [format "earliest register (ps) %.2f from the mean" \
      [expr {$earliest - [mean_of [clock_pin_arrivals $::clock_registers]]}]]
  }
  puts $file [format "offset before (ps)   %.2f" $start]
  puts $file [format "offset after (ps)    %.2f" $offset]
  puts $file [format "budget (ps)          %.2f" $budget]
  close $file
  return [list [llength $names] [llength $leaves] $offset $start]
}

if {[info exists ::env(MCI_OUTPUT_CLOCK_PORTS)]} {
  lassign [raise_port_registers $::env(MCI_OUTPUT_CLOCK_PORTS) output $::env(MCI_OUTPUT_CLOCK) \
    $::env(MCI_OUTPUT_CLOCK_BUDGET) $::env(REPORTS_DIR)/4_cts_output_clock.rpt] count leaves offset start
  utl::info FLW 915 [format "Output registers: %d on %d own leaves, %.1f ps from their clock's mean arrival (budget %.1f, was %.1f)" \
    $count $leaves $offset $::env(MCI_OUTPUT_CLOCK_BUDGET) $start]
}

# Capture registers of inputs whose minimum delay is 0 against the mean
# arrival came up to 80 ps after it at FF, and hold repair put three to
# four buffers in front of each. Where MCI_INPUT_CLOCK_PORTS names inputs,
# the leaves of their first registers move up the tree in the same way.
if {[info exists ::env(MCI_INPUT_CLOCK_PORTS)]} {
  lassign [raise_port_registers $::env(MCI_INPUT_CLOCK_PORTS) input $::env(MCI_OUTPUT_CLOCK) \
    $::env(MCI_INPUT_CLOCK_BUDGET) $::env(REPORTS_DIR)/4_cts_input_clock.rpt] count leaves offset start
  utl::info FLW 916 [format "Input registers: %d on %d own leaves, %.1f ps from their clock's mean arrival (budget %.1f, was %.1f)" \
    $count $leaves $offset $::env(MCI_INPUT_CLOCK_BUDGET) $start]
}

# =============================================================================
# Scan order along the tree
# =============================================================================

if {[info exists ::env(MCI_SCAN_REORDER)] && $::env(MCI_SCAN_REORDER)} {
  source $::env(MCI_COMMON)/scan_reorder.tcl
}

# =============================================================================
# Clock leaf drivers
# =============================================================================

# Where MCI_CLOCK_LEAF_SLEW is set, the drivers of register clock pins over
# it on the placed estimate are made larger ahead of timing repair
# (clock_leaves.tcl).
if {[info exists ::env(MCI_CLOCK_LEAF_SLEW)]} {
  source $::env(MCI_COMMON)/clock_leaves.tcl
  size_clock_leaves $::env(MCI_CLOCK_LEAF_SLEW) -placement
}

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Report
# =============================================================================

set file [open $::env(REPORTS_DIR)/4_cts_repaired.rpt w]
puts $file "macro                            leaf buffer                  feed net                     to leaf   to feed"
foreach line $report {
  puts $file $line
}
close $file

set rpt $::env(REPORTS_DIR)/4_cts_repaired.rpt
report_worst_slack -max                                   >> $rpt
report_worst_slack -min                                   >> $rpt
report_tns -max                                           >> $rpt
report_tns -min                                           >> $rpt
report_check_types -max_delay -min_delay -corner slow     >> $rpt
report_check_types -max_delay -min_delay -corner fast     >> $rpt
report_clock_skew -setup                                  >> $rpt
report_clock_skew -hold                                   >> $rpt
report_clock_latency                                      >> $rpt
report_check_types -max_slew -max_capacitance -violators  >> $rpt
