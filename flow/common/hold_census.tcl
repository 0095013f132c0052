# -----------------------------------------------------------------------------
# hold_census.tcl  Hold buffers of a layout by cause
# -----------------------------------------------------------------------------

# Each chain of hold buffers is followed back to the cell or port that
# starts it and on to the pins that it ends at, and is counted under the
# first cause that fits: a scan shift path (it ends at an SI pin), an input
# port, a hardened block's pin, a register's data pin, or other logic.
# Scan paths are split by whether the two flops share their leaf net.

read_db $::env(MCI_CENSUS_DB)
set block [ord::get_db_block]

proc census_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

proc census_is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc census_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The cell or port that starts a chain, through repeaters
proc census_start {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    lassign [census_driver $net] kind object
    if {$kind ne "cell"} {
      return [list $kind $object]
    }
    set inst [$object getInst]
    if {![census_is_repeater $inst]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {}]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set input [[$inst findITerm A] getNet]
  lassign [census_driver $input] kind object
  if {$kind eq "cell" && [string match hold* [[$object getInst] getName]]} {
    continue
  }

  # Buffers of the chain and the pins that it ends at
  set length 0
  set ends {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      incr length
      set net [census_output $buffer]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        lappend ends port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[string match hold* [$sink getName]]} {
          lappend next $sink
        } else {
          lappend ends $iterm
        }
      }
    }
    set frontier $next
  }

  lassign [census_start $input] start_kind start
  set cause other
  foreach end $ends {
    if {$end ne "port" && [[$end getMTerm] getName] eq "SI"} {
      set cause scan_other_leaf
      if {$start_kind eq "cell" && [$start findITerm CLK] ne "NULL"
          && [[$start findITerm CLK] getNet] eq [[[$end getInst] findITerm CLK] getNet]} {
        set cause scan_same_leaf
      }
      break
    }
  }
  if {$cause eq "other"} {
    set to_block 0
    set to_register 0
    foreach end $ends {
      if {$end eq "port"} {
        continue
      }
      set master [[$end getInst] getMaster]
      if {[$master isBlock]} {
        set to_block 1
      } elseif {[$master isSequential]} {
        set to_register 1
      }
    }
    if {$start_kind eq "port"} {
      set cause input_port
    } elseif {$to_block || ($start_kind eq "cell" && [[$start getMaster] isBlock])} {
      set cause block_pin
    } elseif {$to_register} {
      set cause register
    }
  }
  dict incr counts $cause $length
}

set file [open $::env(MCI_CENSUS_OUT) w]
puts $file [format "%-16s %8s" cause buffers]
foreach cause {scan_same_leaf scan_other_leaf input_port block_pin register other} {
  puts $file [format "%-16s %8d" $cause [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}]]
}
puts $file [format "%-16s %8d" total $total]
close $file
utl::info FLW 925 "Hold census: $total hold buffers"
