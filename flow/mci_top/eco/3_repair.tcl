# -----------------------------------------------------------------------------
# 3_repair.tcl  Spares into the write channel, then buffers and sizing
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl
source $::env(MCI_FLOW)/eco/clock_network.tcl
source $::env(MCI_FLOW)/eco/report.tcl

eco_load 2_pins
eco_read_constraints $::env(MCI_ECO_SDC)
set_dont_use $::env(MCI_ECO_DONT_USE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(MCI_ECO_DIR)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# =============================================================================
# Frozen cells
# =============================================================================

# The dont_touch marks below hold for this stage only; the saved database
# keeps the base's own
set touch_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set touch_nets  [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]

# Clock cells, clock nets, registers and macros keep master and place
set network [clock_network_walk $block $::env(MCI_ECO_CLOCK_PORTS)]
set frozen 0
foreach name [dict keys [dict get $network cells]] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr frozen
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    $inst setDoNotTouch 1
    incr frozen
  }
}
foreach port $::env(MCI_ECO_CLOCK_PORTS) {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
utl::info FLW 953 "ECO: $frozen clock cells, registers and macros under dont_touch"

# Masters and placement status before any edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# =============================================================================
# Spares
# =============================================================================

# Spare buffers in the band, west to east, each with its tie net
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_buffer_* [$inst getName]]} {
    lappend spares [list [lindex [$inst getLocation] 0] [$inst getName]]
  }
}
set spares [lmap entry [lsort -integer -index 0 $spares] {lindex $entry 1}]

# The spare and its tie net are dont_touch, which bars the disconnection.
# Both get it back: repair sized free spares down to BUFx2, and the write
# outputs then read 38 ps worse after extraction.
proc take_spare {block name net_in net_out} {
  set spare [$block findInst $name]
  set input [$spare findITerm A]
  set tie   [$input getNet]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch 1
  $input connect $net_in
  [$spare findITerm Y] connect $net_out
  $spare setDoNotTouch 1
}

# Buffers of the base's route to the north pins, which the spares replace;
# on the outputs, inverters too
proc route_buffer {inst} {
  expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && ![string match spare_* [$inst getName]]}
}

proc route_cell {inst} {
  expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && ![string match spare_* [$inst getName]]}
}

proc signal_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc remove_route_buffers {block buffers} {
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}

# Nearest free spare to a point, by wire length
set spare_places [dict create]
foreach name $spares {
  dict set spare_places $name [[$block findInst $name] getLocation]
}
proc nearest_spare {x y} {
  upvar spare_places places
  set best ""
  dict for {name place} $places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict unset places $best
  return $best
}

proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]
}

set changed {}
set removed {}
global_route -start_incremental

# Inputs first: the buffers that each pin reaches through buffers alone,
# which took it from the old pin to its loads, go, and two spares stand a
# third and two thirds of the way from the pin to the loads. With only the
# single-load chain behind the pin removed, a ready input still crossed
# three base buffers of 78 ps at SS between the spares and its first gate.
set index 0
set input_spares {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match wr_* $name] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net    [$bterm getNet]
  set tree   {}
  set leaves {}
  set queue  [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue sink]
    foreach iterm [signal_loads $sink] {
      set inst [$iterm getInst]
      if {[route_buffer $inst] && ![llength [[[$inst findITerm Y] getNet] getBTerms]]} {
        lappend tree $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  lappend removed {*}[lmap inst $tree {$inst getName}]
  # Registers are dont_touch, which bars the reconnection of their D pin
  foreach iterm $leaves {
    set load  [$iterm getInst]
    set touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $load setDoNotTouch $touch
  }
  remove_route_buffers $block $tree
  set far [odb::dbNet_create $block eco_input_far_$index]
  foreach iterm $leaves {
    set load  [$iterm getInst]
    set touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm connect $far
    $load setDoNotTouch $touch
  }
  lassign [net_centre $far] load_x load_y
  set box [$bterm getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set first  [nearest_spare [expr {$pin_x + ($load_x - $pin_x) / 3}] $pin_y]
  set second [nearest_spare [expr {$pin_x + 2 * ($load_x - $pin_x) / 3}] $pin_y]
  set near [odb::dbNet_create $block eco_input_near_$index]
  take_spare $block $first $net $near
  take_spare $block $second $near $far
  lappend changed [$net getName] [$near getName] [$far getName]
  lappend input_spares $first $second
  incr index
}

# Each output loses the buffers that took it to the old pin, so that its
# driver stands next to the register, and takes the two free spares
# nearest a third and two thirds of the way from the driver to the pin.
# The port keeps its own net, which the written netlist and the SPEF must
# name alike.
set outputs {}
foreach bterm [$block getBTerms] {
  if {[string match wr_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [list [[$bterm getBBox] yMin] $bterm]
  }
}
set outputs [lmap entry [lsort -integer -index 0 $outputs] {lindex $entry 1}]

set rank 0
set skipped 0
set moved_ties [dict create]
set output_spares {}
foreach bterm $outputs {
  set net    [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [signal_loads $net]] || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    incr skipped
    continue
  }
  set chain  {}
  set source $net
  while {[route_cell [$driver getInst]] && [llength [signal_loads $source]] <= 1} {
    set buffer [$driver getInst]
    set chain [linsert $chain 0 $buffer]
    set source [[$buffer findITerm A] getNet]
    set driver [net_driver $source]
    if {$driver eq "NULL"} {
      error "eco: [$bterm getName] has an undriven buffer chain"
    }
  }

  # The base's repair put buffers ahead of the output's inverter, along the
  # way to the old pin, where the walk through buffers alone stopped. The
  # chain goes whole, and an odd count of inverters keeps its first one,
  # moved beside the register.
  set inverters [lmap inst $chain {expr {[regexp {^INV} [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set kept [expr {[llength $inverters] % 2 ? [lindex $inverters 0] : ""}]
  set drop [lmap inst $chain {expr {$inst eq $kept ? [continue] : $inst}}]
  if {$kept ne ""} {
    foreach iterm [$kept getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
  }
  if {[llength $drop]} {
    lappend removed {*}[lmap inst $drop {$inst getName}]
    remove_route_buffers $block $drop
  }
  if {![llength $chain]} {
    set source [odb::dbNet_create $block eco_write_source_$rank]
    $driver disconnect
    $driver connect $source
  }
  if {$kept ne ""} {
    set inverted [odb::dbNet_create $block eco_write_inverted_$rank]
    [$kept findITerm A] connect $source
    [$kept findITerm Y] connect $inverted
    $kept setLocation {*}[[$driver getInst] getLocation]
    $kept setPlacementStatus PLACED
    dict set moved_ties [$kept getName] 1
    lappend changed [$source getName]
    set source $inverted
  }
  lassign [net_centre $source] driver_x driver_y
  set box [$bterm getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set first  [nearest_spare [expr {$driver_x + ($pin_x - $driver_x) / 3}] $pin_y]
  set second [nearest_spare [expr {$driver_x + 2 * ($pin_x - $driver_x) / 3}] $pin_y]
  set middle [odb::dbNet_create $block eco_write_middle_$rank]
  take_spare $block $first $source $middle
  take_spare $block $second $middle $net
  lappend changed [$net getName] [$source getName] [$middle getName]
  lappend output_spares $first $second
  incr rank
}
utl::info FLW 960 "ECO: [llength $removed] buffers of the old pin route removed"

# The spares take the super-low threshold flavour of their size, which has
# the same footprint. The base places them in the regular flavour: on
# wr_wready the two took 133 ps at SS over their 370 um of wire, the path's
# last 8 ps short, and in the flavour of the logic they drive the pair read
# 46 ps faster on the ECO's extraction. On the outputs the pair took 100 ps
# at SS in the regular flavour.
proc slvt_master {name} {
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  if {[[ord::get_db] findMaster $faster] eq "NULL"} {
    error "eco: no master $faster"
  }
  return $faster
}

foreach name [concat $input_spares $output_spares] {
  set spare  [$block findInst $name]
  set faster [slvt_master [[$spare getMaster] getName]]
  if {$faster eq ""} {
    continue
  }
  $spare setDoNotTouch 0
  replace_cell $spare $faster
  $spare setDoNotTouch 1
  lappend changed [[[$spare findITerm A] getNet] getName] [[[$spare findITerm Y] getNet] getName]
}


# Constant outputs keep their own tie cell, which follows its pin to the
# east edge; a tie 370 um from its pin breaks the slew limit
set ties 0
foreach bterm $outputs {
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set tie  [$driver getInst]
  set box  [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The row nearest the pin gives the height and the orientation; a tie
  # left in the orientation of its old row shorts VDD to VSS on M1
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [[$block getCoreArea] xMax] - 1000} {
      continue
    }
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set row_box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {[$row_box xMax] - [[$tie getMaster] getWidth] - (40 + 8 * ($ties % 4)) * $site}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
  $tie setOrient [$best getOrient]
  $tie setLocation $x [$row_box yMin]
  $tie setPlacementStatus PLACED
  dict set moved_ties [$tie getName] 1
  lappend changed [[$bterm getNet] getName] [[$driver getNet] getName]
  incr ties
}
global_route -end_incremental
utl::info FLW 954 "ECO spares: [expr {2 * $index}] on inputs, [expr {2 * $rank}] on outputs, $skipped outputs without (constant or shared), $ties tie cells moved to their pins"

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -global_routing
report_eco_groups $out/3_before_repair

# Repair reaches only the cones of the moved ports: the logic behind the
# write outputs and ahead of the write inputs. The global
# routes read every other path 30 to 150 ps worse than extraction did, and
# an open repair added 2,859 buffers and 932 hold buffers across the strip.
proc cone {start direction limit} {
  set seen  [dict create]
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$depth > $limit || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "back" && ![$iterm isOutputSignal]} {
        continue
      }
      if {$direction eq "forward" && ![$iterm isInputSignal]} {
        continue
      }
      if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [$next getSigType] in {POWER GROUND}} {
          continue
        }
        if {($direction eq "back" && [$next isInputSignal]) || ($direction eq "forward" && [$next isOutputSignal])} {
          lappend queue [list [$next getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  dict keys $seen
}

# The base's hold buffers behind the write inputs go: their pins now stand
# 300 to 400 um away, and that wire covers the hold that the buffers gave.
# The hold repair below puts back any that are still needed.
proc bypass_buffer {block inst} {
  global changed removed
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    error "eco: [$inst getName] drives a port"
  }
  set loads [signal_loads $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  # Registers are dont_touch, which bars the reconnection of their D pin
  foreach iterm $loads {
    set load  [$iterm getInst]
    set touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $touch
  }
  lappend removed [$inst getName]
  lappend changed [$input getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

global_route -start_incremental
set hold_removed 0
foreach bterm [$block getBTerms] {
  if {![string match wr_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach name [cone [$bterm getNet] forward 40] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match hold* $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    bypass_buffer $block $inst
    incr hold_removed
  }
}
global_route -end_incremental
utl::info FLW 964 "ECO: $hold_removed hold buffers behind the write inputs removed"
set file [open $out/3_removed.txt w]
puts $file [join $removed "\n"]
close $file

# Cones by group: behind the write outputs, ahead of the write inputs and
# ahead of the fill read data inputs
set groups [dict create write {} inputs {} fill {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match wr_* $name] && [$bterm getIoType] eq "OUTPUT"} {
    dict lappend groups write {*}[cone [$bterm getNet] back 40]
  } elseif {[string match wr_* $name]} {
    dict lappend groups inputs {*}[cone [$bterm getNet] forward 40]
  } elseif {[regexp {^fill_r(valid|data|id|resp)} $name]} {
    dict lappend groups fill {*}[cone [$bterm getNet] forward 40]
  }
}
set reach [dict create]
foreach group {write inputs} {
  foreach cell [dict get $groups $group] {
    dict set reach $cell 1
  }
}

# Clock cells, registers, macros and unused spares stay dont_touch in
# every round
set frozen_insts [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set frozen_insts [$inst getName] 1
  }
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set frozen_nets [$net getName] 1
  }
}

# Everything but the given cells and their nets under dont_touch
proc open_only {block cells} {
  upvar frozen_insts frozen_insts frozen_nets frozen_nets
  set open [dict create]
  foreach cell $cells {
    dict set open $cell 1
  }
  set open_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_insts $name]} {
      continue
    }
    set free [dict exists $open $name]
    $inst setDoNotTouch [expr {!$free}]
    if {$free} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set open_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $frozen_nets [$net getName]]} {
      continue
    }
    $net setDoNotTouch [expr {![dict exists $open_nets [$net getName]]}]
  }
}

# Cells outside the cones of the moved pins are FIRM during repair. The
# router's repair sizes no FIRM cell, so the cones stay PLACED; any of their
# cells that repair moves without a new master shows in the change count.
# The fill read data cones are FIRM too: the slew repair's legalization
# moved a hold buffer there by one site, its nets were routed again without
# the base's detour, and hold at FF on fill_rdata[92] fell from +37.0 to
# -2.5 ps.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $reach [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Setup is repaired one group at a time. The router's repair takes back a
# whole round that costs hold slack anywhere, and a round of one group
# then leaves the others' changes standing.
global_route -start_incremental
set new_cells {}

# Only the ports' paths count while the cones are repaired. The cones
# ahead of the output registers also carry paths between registers, which
# the ECO leaves as the base built them, and the global routes read those
# far worse than extraction (setup -170 ps against +9.5 ps, hold -8.7 ps
# against +5.9 ps): a hold buffer that the repair put on one of those data
# pins cost a ready input 47 ps at SS, and setup repair took its target for
# out of reach and stopped early. The exceptions hold for the repair only.
set_false_path -from [all_registers] -to [all_registers]
set_false_path -hold -from [all_registers]

# Long wires and slew first, over the cones of the moved pins; this step is
# never taken back. The fill read data pins stay, and their wires were
# already legal in the base: over their cones the step added BUFx2 drivers
# on the global routes' estimates that cost up to 100 ps at SS.
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
open_only $block [concat [dict get $groups write] [dict get $groups inputs]]
repair_design
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}

# The repeaters that this step puts on the new wires to and from the moved
# pins take the super-low threshold flavour too. In the regular flavour a
# chain of five of them cost 35 to 67 ps a stage at SS between a write
# output's register and its first spare.
foreach name $new_cells {
  set inst   [$block findInst $name]
  set faster [slvt_master [[$inst getMaster] getName]]
  if {$faster ne ""} {
    replace_cell $inst $faster
  }
}
# The fill read data cones are left as the base built them: the base is
# laid out against the ECO's 52 % there, and sizing them on the global
# routes took hold at SS to -9.8 ps once extracted
foreach group {write inputs} {
  set cells [dict get $groups $group]
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  open_only $block [concat $cells $new_cells]
  utl::info FLW 959 "ECO repair: setup of the $group group, [llength $cells] cells in its cones"
  repair_timing -setup -setup_margin $::env(MCI_ECO_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
}
# Hold is repaired behind the moved pins only. On the global routes the
# fill read data inputs read 35 ps less hold at FF than the base's
# extraction (-16.0 against +19.1 ps), and their repair there added hold
# buffers that cost 111 ps of setup at SS after extraction.
open_only $block [concat [dict get $groups write] [dict get $groups inputs] $new_cells]
repair_timing -hold -hold_margin $::env(MCI_ECO_HOLD_MARGIN) -setup_margin 0 \
  -skip_pin_swap -skip_gate_cloning -skip_last_gasp
unset_path_exceptions -from [all_registers] -to [all_registers]
unset_path_exceptions -hold -from [all_registers]

# =============================================================================
# Drivers on the ECO's paths
# =============================================================================

# The router's repair left INVx2 and BUFx2 drivers and the BUFx6f spares on
# the worst write outputs, 50 to 90 ps a stage over the band's long wires.
# Every cell on a path of the write outputs or the ready inputs under the
# setup margin takes the super-low threshold flavour of its size, and a
# buffer or inverter already in it steps two sizes up, while the group's
# worst setup improves and its hold at the fast corner stays above the hold
# margin; a pass that does neither is taken back. Registers keep their
# flavour: swapping 56 of them to SLVT moved the clock arrival at their
# leaf nets by about 3 ps, and the port registers' skew at SS went 2.2 ps
# over sign-off's bar of 5 % of the period.
set ladders {
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
proc larger_master {name} {
  upvar ladders ladders
  set faster [slvt_master $name]
  if {$faster ne ""} {
    return $faster
  }
  if {![regexp {^([A-Z]+x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $name -> size flavour]} {
    return ""
  }
  foreach ladder $ladders {
    set at [lsearch -exact $ladder $size]
    if {$at >= 0} {
      set next [lindex $ladder [expr {min($at + 2, [llength $ladder] - 1)}]]
      if {$next eq $size} {
        return ""
      }
      set master [[ord::get_db] findMaster ${next}_$flavour]
      return [expr {$master eq "NULL" ? "" : [$master getName]}]
    }
  }
  return ""
}

proc group_worst {group delay corner} {
  set ends [eco_paths $group $delay $corner 1]
  if {![llength $ends]} {
    error "eco: no $delay path for $group at $corner"
  }
  get_property [lindex $ends 0] slack
}

set setup_target [dict create \
  write_out $::env(MCI_ECO_SETUP_MARGIN) \
  ready_in  $::env(MCI_ECO_SETUP_MARGIN)]
set hold_floor [dict create \
  write_out $::env(MCI_ECO_HOLD_MARGIN) \
  ready_in  $::env(MCI_ECO_HOLD_MARGIN)]

set sized 0
foreach group {write_out ready_in} {
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -global_routing
    set setup_before [group_worst $group max slow]
    if {$setup_before >= [dict get $setup_target $group]} {
      break
    }
    set swaps {}
    foreach path [eco_paths $group max slow 400] {
      if {[get_property $path slack] >= [dict get $setup_target $group]} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [set cell [get_cells -quiet -of_objects $pin]] eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
          continue
        }
        if {[dict exists $frozen_insts [$inst getName]] && ![string match spare_buffer_* [$inst getName]]} {
          continue
        }
        set master [larger_master [[$inst getMaster] getName]]
        if {$master ne ""} {
          dict set swaps [$inst getName] [list $inst [[$inst getMaster] getName] $master]
        }
      }
    }
    if {![dict size $swaps]} {
      break
    }
    dict for {name swap} $swaps {
      lassign $swap inst from to
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $inst $to
      $inst setDoNotTouch $touch
    }
    estimate_parasitics -global_routing
    set setup_after [group_worst $group max slow]
    set hold_after  [group_worst $group min fast]
    if {$setup_after <= $setup_before || $hold_after < [dict get $hold_floor $group]} {
      utl::info FLW 965 [format "ECO sizing: %s pass %d taken back, %d cells, worst setup %.1f -> %.1f ps, hold at fast %.1f ps" \
        $group $pass [dict size $swaps] $setup_before $setup_after $hold_after]
      dict for {name swap} $swaps {
        lassign $swap inst from to
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $inst $from
        $inst setDoNotTouch $touch
      }
      break
    }
    incr sized [dict size $swaps]
    utl::info FLW 963 [format "ECO sizing: %s pass %d, %d cells, worst setup %.1f -> %.1f ps, hold at fast %.1f ps" \
      $group $pass [dict size $swaps] $setup_before $setup_after $hold_after]
  }
}
estimate_parasitics -global_routing

# Only new and resized cells are legalized; every other cell is LOCKED
set added   {}
set resized {}
set places  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set places $name [$inst getLocation]
  if {![dict exists $before $name]} {
    lappend added $inst
    $inst setPlacementStatus PLACED
  } elseif {[dict exists $moved_ties $name]} {
    $inst setPlacementStatus PLACED
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  } else {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $out/3_congestion.rpt

# Cells that legalization moved keep their old wires until the route stage
# takes those out, so their nets are listed with the new and resized ones
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $places $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
utl::info FLW 966 "ECO legalization: [llength $moved] cells moved, their nets routed again"

foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed [[$iterm getNet] getName]
    }
  }
}
eco_note_nets 3_repair [lsort -unique $changed]
utl::info FLW 955 "ECO repair: [llength $added] cells added, [llength $resized] resized"

estimate_parasitics -global_routing
report_eco_groups $out/3_repair

# Congested gcell edges of the final global route, in the freed band and
# elsewhere
set file [open [eco_input $out/band.txt] r]
lassign [read $file] band_west band_south band_east band_north
close $file
set file [open [eco_input $out/3_congestion.rpt] r]
set in_band 0
set edges 0
foreach line [split [read $file] "\n"] {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    incr edges
    if {$x2 * $dbu > $band_west && $y2 * $dbu > $band_south && $y1 * $dbu < $band_north} {
      incr in_band
    }
  }
}
close $file
set file [open $out/3_overflow.txt w]
puts $file "congested_gcells_total $edges"
puts $file "congested_gcells_band  $in_band"
close $file
utl::info FLW 961 "ECO global route: $edges congested gcell edges, $in_band of them in the band"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $touch_insts {
  $inst setDoNotTouch 1
}
foreach net $touch_nets {
  $net setDoNotTouch 1
}
eco_save 3_repair
