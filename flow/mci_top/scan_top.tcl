# -----------------------------------------------------------------------------
# scan_top.tcl  Handshake flops and chain ends of the top's chains
# -----------------------------------------------------------------------------

# Runs after scan_stitch.tcl, whose procedures it shares. The handshake
# output flops reset asynchronously, so they have no scan twin; their RTL
# puts scan_en ? scan_in : d in front of D with scan_in tied low, and
# synthesis folds that into an AND with !scan_en. An AO21 (scan_en & SI | D)
# in front of that net gives the same function in both modes with the chain
# connected.

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_top: port $name has no net"
  }
  $bterm getNet
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

# The element that feeds a chain element's scan input, or NULL at scan_in
proc chain_previous {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set net [[$inst findITerm SI] getNet]
  } else {
    set mux [stitch_driver [[$inst findITerm D] getNet]]
    if {$mux eq "NULL" || ![string match AO21* [[[$mux getInst] getMaster] getName]]} {
      error "scan_top: [$inst getName] has no scan mux"
    }
    set net [[[$mux getInst] findITerm A2] getNet]
  }
  set driver [stitch_driver $net]
  if {$driver eq "NULL"} {
    return [list NULL $net]
  }
  list [$driver getInst] $net
}

set db      [ord::get_db]
set block   [ord::get_db_block]
set enable  [port_net $block $::env(MCI_SCAN_ENABLE)]
set exclude $::env(MCI_SCAN_EXCLUDE)
set mux_master [$db findMaster $::env(MCI_SCAN_MUX_CELL)]

# =============================================================================
# Handshake flops
# =============================================================================

set members {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    dict lappend members [stitch_clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

set spliced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFFASRHQN* [[$inst getMaster] getName]] || [matches_any $name $exclude]} {
    continue
  }
  set clock [stitch_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $members $clock]} {
    error "scan_top: no chain on $clock for $name"
  }

  # Nearest chain flop of the same clock
  lassign [stitch_center $inst] x y
  set best ""
  set best_distance 0
  foreach member [dict get $members $clock] {
    lassign [stitch_center $member] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }

  # best -> this flop -> whatever best fed before
  set link [output_net $best QN]
  set next_inputs {}
  foreach iterm [$link getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next_inputs $iterm
    }
  }
  set next_ports [$link getBTerms]

  set data [[$inst findITerm D] getNet]
  set mux  [odb::dbInst_create $block $mux_master ${name}_scan_mux]
  set muxed [odb::dbNet_create $block ${name}_scan_d]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $muxed
  [$mux findITerm Y]  connect $muxed
  [$mux findITerm A1] connect $enable
  [$mux findITerm A2] connect $link
  [$mux findITerm B]  connect $data
  $mux setLocation {*}[$inst getLocation]
  $mux setPlacementStatus PLACED

  set out [output_net $inst QN]
  foreach iterm $next_inputs {
    $iterm disconnect
    $iterm connect $out
  }
  foreach bterm $next_ports {
    $bterm disconnect
    $bterm connect $out
  }
  dict lappend members $clock $inst
  incr spliced
}
# The new muxes take their supplies from the grid's connection rules
global_connect
utl::info FLW 921 "Scan: $spliced handshake flops spliced into their chains"

# =============================================================================
# Chain ends
# =============================================================================

# A chain must not end on a synchronizer's first stage, whose output would
# then also reach a port. Such an end swaps places with the element before.
foreach entry $::env(MCI_SCAN_CHAINS) {
  lassign [split $entry :] clock index
  set out  [$block findBTerm scan_out\[$index\]]
  set last [[stitch_driver [$out getNet]] getInst]
  if {![matches_any [$last getName] $::env(MCI_SYNC_FIRST)]} {
    continue
  }
  lassign [chain_previous $last] before link
  if {$before eq "NULL" || ![string match SDFH* [[$before getMaster] getName]]} {
    error "scan_top: chain $index ends on [$last getName] with nothing to swap"
  }
  set feed [[$before findITerm SI] getNet]
  [$last findITerm SI] disconnect
  [$last findITerm SI] connect $feed
  [$before findITerm SI] disconnect
  [$before findITerm SI] connect [$out getNet]
  $out disconnect
  $out connect [output_net $before QN]
  utl::info FLW 922 "Scan: chain $index now ends on [$before getName], not on [$last getName]"
}

# =============================================================================
# Check
# =============================================================================

source $::env(MCI_FLOW)/scan_check.tcl
