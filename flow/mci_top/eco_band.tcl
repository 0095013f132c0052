# -----------------------------------------------------------------------------
# eco_band.tcl  Reserved M6 band for the write channel ECO
# -----------------------------------------------------------------------------

# The ECO reroutes the write channel to the east edge on M6, the only layer
# fast enough for those paths. The band along the strip's north edge, from
# the write buffers to the east end, is blocked to signals on M6 and keeps
# its supply straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set layer [[[ord::get_db] getTech] findLayer M6]

set west  [expr {[$core xMin] + round($::env(MCI_WRITE_BANKS_X) * $dbu)}]
set east  [$core xMax]
set north [$core yMax]
set south [expr {$north - round($::env(MCI_ECO_BAND_HEIGHT) * $dbu)}]

set band [odb::dbObstruction_create $block $layer $west $south $east $north]
$band setExceptPGNetsObstruction

# Tracks left free between the M6 supply straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer && [$wire yMax] > $south && [$wire yMin] < $north} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set pitch [$layer getPitch]
set half  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set free  0
for {set y [expr {$south + $pitch / 2}]} {$y < $north} {incr y $pitch} {
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$y + $half > $low && $y - $half < $high} {
      set clear 0
      break
    }
  }
  incr free $clear
}
utl::info FLW 912 [format "ECO band: M6 from x = %.2f to %.2f um, y = %.2f to %.2f um, %d free tracks" \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
  [expr {$south / double($dbu)}] [expr {$north / double($dbu)}] $free]
