# -----------------------------------------------------------------------------
# scan_reorder.tcl  Reorder scan chains along the built clock tree
# -----------------------------------------------------------------------------

# Chains stitched by location before the tree joined flops whose clock
# paths part near the root, and each such shift path took a hold buffer or
# two against the derated skew. Once the tree stands, each clock's flops
# are chained again by a nearest-neighbour walk whose step costs its length
# plus MCI_SCAN_REORDER_LEVEL um for each level of the tree below the two
# flops' common clock net, so that neighbours share their clock path where
# that costs little wire. An order along the tree alone joined the flops of
# each gated pair entry across a whole write lane, added 57 mm of scan
# wire and overflowed the global route there. Each chain keeps its length,
# and no chain ends on a synchronizer's first stage.

proc reorder_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc reorder_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc reorder_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Chain element behind a net, through the repeaters that repair put in
proc reorder_element {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![reorder_is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Scan input pin: SI of a scan flop, or A2 of the AO21 in front of a
# handshake flop
proc reorder_scan_input {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set mux [reorder_element [[$inst findITerm D] getNet]]
  if {$mux eq "NULL" || ![string match AO21* [[$mux getMaster] getName]]} {
    error "scan_reorder: [$inst getName] is on a chain without a scan mux"
  }
  $mux findITerm A2
}

proc reorder_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Repeaters left without a load once a scan input moves away
proc reorder_drop_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [reorder_driver $net]
  if {$driver eq "NULL" || ![reorder_is_repeater [$driver getInst]]} {
    return 0
  }
  set inst  [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  expr {1 + [reorder_drop_dead $input]}
}

proc reorder_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock nets from the port down to each flop, as a list
proc reorder_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set path [linsert $path 0 [$net getId]]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set pin [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$pin eq "NULL"} {
      break
    }
    set net [$pin getNet]
  }
  return $path
}

# Levels below the common clock net, on the deeper side
proc reorder_divergence {path_a path_b} {
  set common 0
  foreach a $path_a b $path_b {
    if {$a ne $b} {
      break
    }
    incr common
  }
  expr {max([llength $path_a], [llength $path_b]) - $common}
}

# Nearest-neighbour walk over bins of MCI_SCAN_REORDER_BIN um
proc reorder_order {members bin level} {
  set bins [dict create]
  set data [dict create]
  foreach inst $members {
    lassign [reorder_center $inst] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict lappend bins $key $inst
    dict set data $inst [list $x $y [reorder_clock_path $inst]]
  }

  # Start at the south-west corner
  set current ""
  foreach inst $members {
    lassign [dict get $data $inst] x y
    if {$current eq "" || $x + $y < $best} {
      set current $inst
      set best [expr {$x + $y}]
    }
  }

  set order {}
  set left [llength $members]
  while {1} {
    lassign [dict get $data $current] x y path
    lappend order $current
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    set list [dict get $bins $key]
    set list [lreplace $list [lsearch -exact $list $current] [lsearch -exact $list $current]]
    dict set bins $key $list
    incr left -1
    if {!$left} {
      break
    }

    # Rings of bins outward until a candidate is found, then one more ring
    # so that a cheaper one just beyond is not missed
    lassign $key bin_x bin_y
    set next ""
    set cost 0
    set found -1
    for {set ring 0} {$found < 0 || $ring <= $found + 1} {incr ring} {
      set cells {}
      for {set i -$ring} {$i <= $ring} {incr i} {
        lappend cells [list [expr {$bin_x + $i}] [expr {$bin_y - $ring}]]
        if {$ring} {
          lappend cells [list [expr {$bin_x + $i}] [expr {$bin_y + $ring}]]
        }
      }
      for {set j [expr {1 - $ring}]} {$j < $ring} {incr j} {
        lappend cells [list [expr {$bin_x - $ring}] [expr {$bin_y + $j}]]
        lappend cells [list [expr {$bin_x + $ring}] [expr {$bin_y + $j}]]
      }
      foreach cell $cells {
        if {![dict exists $bins $cell]} {
          continue
        }
        foreach candidate [dict get $bins $cell] {
          lassign [dict get $data $candidate] cx cy cpath
          set value [expr {(abs($cx - $x) + abs($cy - $y)) / double($::reorder_dbu)
                           + $level * [reorder_divergence $path $cpath]}]
          if {$next eq "" || $value < $cost} {
            set next $candidate
            set cost $value
          }
        }
      }
      if {$next ne "" && $found < 0} {
        set found $ring
      }
      if {$ring > 100000} {
        error "scan_reorder: no flop left to reach"
      }
    }
    set current $next
  }
  return $order
}

proc reorder_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set sync_first [expr {[info exists ::env(MCI_SYNC_FIRST)] ? $::env(MCI_SYNC_FIRST) : ""}]

# =============================================================================
# Read the chains
# =============================================================================

set chains_of {}
foreach entry $::env(MCI_SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains_of $clock $index
}

set shared_before 0
set hops 0
set report {}
set old_nets {}
dict for {clock indexes} $chains_of {
  set ::reorder_members [dict create]
  set lengths {}
  set heads   {}
  set tails   {}
  foreach index $indexes {
    set out [$block findBTerm scan_out\[$index\]]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      error "scan_reorder: scan_out\[$index\] is not connected"
    }

    # The pin that moves to the new last element: back from scan_out
    # through repeaters that drive nothing else. A repeater that also
    # drives logic stays where it is, or the logic would follow the chain:
    # the functional output behind a chain's last flop once did.
    set tail $out
    set net  [$out getNet]
    while {[reorder_loads $net] == 1} {
      set driver [reorder_driver $net]
      if {$driver eq "NULL"} {
        error "scan_reorder: scan_out\[$index\] has no driver"
      }
      set inst [$driver getInst]
      if {![reorder_is_repeater $inst]} {
        break
      }
      set tail [$inst findITerm A]
      set net  [$tail getNet]
    }

    set members {}
    set inst [reorder_element [$out getNet]]
    while {$inst ne "NULL"} {
      if {[dict exists $::reorder_members $inst]} {
        error "scan_reorder: chain $index loops at [$inst getName]"
      }
      dict set ::reorder_members $inst $index
      set members [linsert $members 0 $inst]
      set input [reorder_scan_input $inst]
      set previous [reorder_element [$input getNet]]
      if {$previous ne "NULL" && [$previous findITerm CLK] ne "NULL"} {
        incr hops
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          incr shared_before
        }
      }
      set inst $previous
    }
    if {![llength $members]} {
      error "scan_reorder: chain $index is empty"
    }
    lappend lengths [llength $members]
    lappend heads [[reorder_scan_input [lindex $members 0]] getNet]
    lappend tails $tail
  }

  # ===========================================================================
  # Order along the tree
  # ===========================================================================

  set ::reorder_dbu [$block getDbUnitsPerMicron]
  set ::reorder_order [reorder_order [dict keys $::reorder_members] \
    [expr {round($::env(MCI_SCAN_REORDER_BIN) * $::reorder_dbu)}] $::env(MCI_SCAN_REORDER_LEVEL)]

  # ===========================================================================
  # Connect
  # ===========================================================================

  set start 0
  foreach index $indexes length $lengths head $heads tail $tails {
    set order [lrange $::reorder_order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on a synchronizer's first stage
    if {[reorder_matches [[lindex $order end] getName] $sync_first]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    set net $head
    foreach inst $order {
      set input [reorder_scan_input $inst]
      if {[$input getNet] ne "NULL"} {
        lappend old_nets [[$input getNet] getName]
        $input disconnect
      }
      $input connect $net
      set net [reorder_output_net $inst]
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
    lappend report [format "%-6s %-10s %6d  %s .. %s" $index $clock $length \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# A chain's old head or link can be another chain's until every chain is
# connected, so dead repeaters go last
set dropped 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr dropped [reorder_drop_dead $net]
  }
}

# =============================================================================
# Report
# =============================================================================

set shared_after 0
foreach entry $::env(MCI_SCAN_CHAINS) {
  lassign [split $entry :] clock index
  set inst [reorder_element [[$block findBTerm scan_out\[$index\]] getNet]]
  while {$inst ne "NULL"} {
    set previous [reorder_element [[reorder_scan_input $inst] getNet]]
    if {$previous ne "NULL" && [$previous findITerm CLK] ne "NULL" &&
        [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr shared_after
    }
    set inst $previous
  }
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [format "%-6s %-10s %6s  %s" chain clock flops "first .. last"]
foreach line $report {
  puts $file $line
}
close $file
utl::info FLW 924 "Scan reorder: $hops shift paths, $shared_before on one leaf net before, $shared_after after; $dropped repeaters removed"

if {[info exists ::env(MCI_SCAN_CHECK_TCL)]} {
  source $::env(MCI_SCAN_CHECK_TCL)
}
