# -----------------------------------------------------------------------------
# scan_check.tcl  Walk the top's chains from scan_out to scan_in
# -----------------------------------------------------------------------------

# Each chain of MCI_SCAN_CHAINS must run from scan_in to scan_out through
# flops of its own clock only, and must not end on a synchronizer's first
# stage. A handshake flop's scan input is the A2 pin of its AO21.

proc check_driver {net} {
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

# Driver of a net back through buffers and inverters that repair inserts
proc check_element {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [check_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc check_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [check_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$pin eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

proc check_scan_input {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [[$inst findITerm SI] getNet]
  }
  set mux [check_element [[$inst findITerm D] getNet]]
  if {$mux eq "NULL" || ![string match AO21* [[$mux getMaster] getName]]} {
    error "scan_check: [$inst getName] is on a chain without a scan mux"
  }
  [$mux findITerm A2] getNet
}

set block [ord::get_db_block]
set limit [llength [$block getInsts]]
set file  [open $::env(REPORTS_DIR)/scan_check.rpt w]
puts $file [format "%-6s %-10s %6s  %s" chain clock length "last element"]

foreach entry $::env(MCI_SCAN_CHAINS) {
  lassign [split $entry :] clock index
  set in_net  [[$block findBTerm scan_in\[$index\]] getNet]
  set out_net [[$block findBTerm scan_out\[$index\]] getNet]
  set inst    [check_element $out_net]
  if {$inst eq "NULL"} {
    error "scan_check: scan_out\[$index\] has no driver"
  }
  set last [$inst getName]
  foreach pattern $::env(MCI_SYNC_FIRST) {
    if {[string match $pattern $last]} {
      error "scan_check: chain $index ends on the synchronizer stage $last"
    }
  }

  set length 0
  while {1} {
    set root [check_clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $clock} {
      error "scan_check: chain $index on $clock holds [$inst getName] on $root"
    }
    incr length
    set net  [check_scan_input $inst]
    set inst [check_element $net]
    if {$inst eq "NULL"} {
      break
    }
    if {$length > $limit} {
      error "scan_check: chain $index loops"
    }
  }
  while {[check_driver $net] ne "NULL"} {
    set net [[[[check_driver $net] getInst] findITerm A] getNet]
  }
  if {$net ne $in_net} {
    error "scan_check: chain $index does not start at scan_in\[$index\]"
  }

  puts $file [format "%-6s %-10s %6d  %s" $index $clock $length $last]
  utl::info FLW 923 "Scan: chain $index on $clock, $length flops, ends on $last"
}
close $file
