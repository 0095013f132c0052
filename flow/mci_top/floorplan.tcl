# -----------------------------------------------------------------------------
# floorplan.tcl  Scan swap and pass-through station fences
# -----------------------------------------------------------------------------

source $::env(MCI_COMMON)/scan_swap.tcl

# =============================================================================
# Pass-through stations
# =============================================================================

# Net behind a pin, back through buffers and inverters
proc source_net {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Ports that a net reaches forward through buffers and inverters
proc sink_ports {net} {
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $ports
}

proc port_names {net} {
  lmap bterm [$net getBTerms] { $bterm getName }
}

# A station flop faces the west edge if it takes fab_w_ data or returns the
# credit there; otherwise it faces the east edge
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fab_clock [[$block findBTerm clk_fab] getNet]

set stations [dict create west {} east {}]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[source_net [$clock getNet]] ne $fab_clock} {
    continue
  }
  set input  [port_names [source_net [[$inst findITerm D] getNet]]]
  set output [sink_ports [[$inst findITerm QN] getNet]]
  if {[lsearch -glob [concat $input $output] fab_w_*] >= 0} {
    dict lappend stations west $inst
  } elseif {[lsearch -glob [concat $input $output] fab_e_*] >= 0} {
    dict lappend stations east $inst
  } else {
    error "floorplan: clk_fab flop [$inst getName] reaches no pass-through port"
  }
}

# Fences across the corridor at one third and two thirds of the width
set core    [$block getCoreArea]
set die     [$block getDieArea]
set half    [expr {round($::env(MCI_STATION_WIDTH) * $dbu / 2)}]
set south   [$core yMin]
set north   [expr {$south + round($::env(MCI_CORRIDOR_HEIGHT) * $dbu)}]

foreach side {west east} third {1 2} {
  set flops [dict get $stations $side]
  if {![llength $flops]} {
    error "floorplan: no $side pass-through station flops"
  }
  set center [expr {[$die xMin] + $third * ([$die xMax] - [$die xMin]) / 3}]
  set region [odb::dbRegion_create $block station_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$center - $half}] $south [expr {$center + $half}] $north
  set group [odb::dbGroup_create $region station_$side]
  foreach inst $flops {
    $group addInst $inst
  }
  utl::info FLW 911 "Station $side: [llength $flops] flops fenced at x = [expr {$center / double($dbu)}] um"
}
