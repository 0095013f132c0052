# -----------------------------------------------------------------------------
# route_prepare.tcl  Route reserves and own tie cells
# -----------------------------------------------------------------------------

# =============================================================================
# Reserves
# =============================================================================

# M6 carries only long wires between the strip's units and no cell pins, so
# it keeps a reserve of 10 % where the other layers keep the platform's
# 25 %, as in the partition. With 25 % the global router left the long
# horizontal wires on M2 and M4 above the write lanes, and 544 gcell edges
# ended one track over the reserve there, while the detailed router found
# room for every wire. Set here, the reserve leaves placement unchanged.
set_global_routing_layer_adjustment M6 0.10

# =============================================================================
# Clock layers
# =============================================================================

set_routing_layers -clock $::env(MCI_CLOCK_LAYERS)

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# =============================================================================
# Constant outputs
# =============================================================================

# Repair drove the constant outputs (wr_awaddr[5:0] among them) from one
# tie cell through a BUFx12f along the north edge, and sign-off read 428 ps
# of slew on that net. Each constant output gets its own tie cell beside
# its pin, and the shared buffers are removed once they drive nothing. A
# port left alone on a shared net would keep another port's net name, which
# the written netlist and the SPEF then resolve to different nets.
set shared {}
set tied   0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net    [$bterm getNet]
  set driver [net_driver $net]
  set chain  {}
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength $chain] < 16} {
    lappend chain [$driver getInst]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![llength $chain] && [net_loads $net] == 1 && [$net getName] eq [$bterm getName]} {
    continue
  }
  lappend shared {*}$chain [$driver getInst]

  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
  set tie      [odb::dbInst_create $block [[$driver getInst] getMaster] port_tie_$suffix]
  set tie_net  [odb::dbNet_create $block port_tie_net_$suffix]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $bterm disconnect
  $bterm connect $tie_net

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$tie getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$tie getMaster] getHeight])}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr tied
}

# Shared tie cells and buffers that now drive nothing, loads first
set shared [lsort -unique $shared]
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $shared {
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "NULL" && [net_loads $output] > 0} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  set shared $kept
}

global_connect
detailed_placement
utl::info FLW 930 "Port ties: $tied constant outputs tied at their pins, [llength $shared] shared cells kept."
