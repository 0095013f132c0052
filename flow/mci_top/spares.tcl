# -----------------------------------------------------------------------------
# spares.tcl  Spare buffers along the ECO band
# -----------------------------------------------------------------------------

# Two spares for each write channel output and each ready input, so that
# the ECO can repeat the rerouted wires without new cells. Inputs go to tie
# cells in groups of eight and outputs stay open; dont_touch keeps repair
# from sizing or removing them.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match wr_* $name] && [$bterm getIoType] eq "OUTPUT"} {
    incr count 2
  } elseif {[string match wr_*ready $name]} {
    incr count 2
  }
}

set buffer [$db findMaster $::env(MCI_SPARE_CELL)]
set tie    [$db findMaster $::env(MCI_SPARE_TIE_CELL)]

# East of the write buffers, in the band's rows
set write_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(MCI_WRITE_BANKS) [$inst getName]]} {
    set write_east [expr {max($write_east, [[$inst getBBox] xMax] + round(4.0 * $dbu))}]
  }
}
if {!$write_east} {
  error "spares: no write buffer SRAMs match $::env(MCI_WRITE_BANKS)"
}
set east  [expr {[$core xMax] - round(2.0 * $dbu)}]
set north [expr {[$core yMax] - round(2.0 * $dbu)}]
set south [expr {[$core yMax] - round($::env(MCI_ECO_BAND_HEIGHT) * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

set lanes 4
set per_lane  [expr {($count + $lanes - 1) / $lanes}]
set lane_step [expr {($north - $south) / $lanes}]
set step      [expr {($east - $write_east) / $per_lane}]

# A group of eight never straddles two lanes. With 151 spares a lane, the
# last group of each lane had its tie 245 um from three of its buffers,
# whose inputs then broke the 320 ps slew limit.
set tie_nets {}
set groups   0
for {set index 0} {$index < $count} {incr index} {
  set lane [expr {$index / $per_lane}]
  set slot [expr {$index % $per_lane}]
  set y [expr {[$core yMin] + (($south + $lane * $lane_step - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + (($write_east + $slot * $step - [$core xMin]) / $site_width) * $site_width}]

  if {$slot % 8 == 0} {
    set tie_inst [odb::dbInst_create $block $tie spare_tie_$groups]
    set tie_net  [odb::dbNet_create $block spare_tie_net_$groups]
    incr groups
    [$tie_inst findITerm L] connect $tie_net
    lappend tie_nets $tie_net
    $tie_inst setLocation [expr {$x - 4 * $site_width}] $y
    $tie_inst setPlacementStatus PLACED
    $tie_inst setDoNotTouch 1
  }

  set spare [odb::dbInst_create $block $buffer spare_buffer_$index]
  [$spare findITerm A] connect $tie_net
  $spare setLocation $x $y
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
}
global_connect
foreach net $tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 931 "Spares: $count buffers and $groups ties along the ECO band"
