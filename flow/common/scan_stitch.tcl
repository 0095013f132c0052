# -----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placement, one clock each
# -----------------------------------------------------------------------------

# =============================================================================
# Netlist queries
# =============================================================================

proc stitch_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc stitch_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Cells left dangling once a scan output leaves its tie
proc stitch_drop_dead {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [stitch_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      stitch_drop_dead $block $input
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through 10 um bands, southward ("down") or northward
proc stitch_snake {flops band direction} {
  set bands {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {int(floor($y / double($band)))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# =============================================================================
# Collect flops by clock
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(10.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set clock [stitch_clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend flops $clock [list $inst {*}[stitch_center $inst]]
}

# MCI_SCAN_CHAINS holds CLOCK_PORT:INDEX for each chain
set chains {}
foreach entry $::env(MCI_SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains $clock $index
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains $clock]} {
    error "scan_stitch: [llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

# =============================================================================
# Order and connect
# =============================================================================

# The flops of a clock are cut into columns of equal count, one a chain. A
# chain runs south down the west half of its column and back north up the
# east half, so both ends lie near the pins. SDFH has only QN, so the shifted
# data inverts at every stage.

set report {}
dict for {clock indexes} $chains {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count   [llength $members]
  set chain_count [llength $indexes]

  set start 0
  foreach index $indexes {
    set end [expr {($count * ([lsearch $indexes $index] + 1)) / $chain_count}]
    set column [lrange $members $start [expr {$end - 1}]]
    set start $end

    set half   [expr {[llength $column] / 2}]
    set west   [lrange $column 0 [expr {$half - 1}]]
    set east   [lrange $column $half end]
    set order  [concat [stitch_snake $west $band down] [stitch_snake $east $band up]]

    set net [stitch_port_net $block scan_in\[$index\]]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_qn]
        $qn connect $net
      }
    }

    set out [$block findBTerm scan_out\[$index\]]
    if {$out eq "NULL"} {
      error "scan_stitch: no port scan_out\[$index\]"
    }
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      stitch_drop_dead $block $old
    }
    $out connect $net

    lappend report [format "%-6s %-10s %6d  %s .. %s" $index $clock [llength $order] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
}

# =============================================================================
# Report
# =============================================================================

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [format "%-6s %-10s %6s  %s" chain clock flops "first .. last"]
foreach line $report {
  puts $file $line
  utl::info FLW 903 "Scan chain $line"
}
close $file
