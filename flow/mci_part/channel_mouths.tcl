# -----------------------------------------------------------------------------
# channel_mouths.tcl  Soft blockages at the north ends of bank gaps
# -----------------------------------------------------------------------------

# Every wire between a gap of the bank columns and the logic to the north
# leaves through the gap's north end, where global routing overflowed by a
# track or two with the gap filled by the placer. A soft blockage keeps the
# logic out of its last MCI_MOUTH_DEPTH microns; buffers may still go there.
# The two texel select channels and the gap between the references all
# get one.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set depth  [expr {round($::env(MCI_MOUTH_DEPTH) * $dbu)}]

# Bank columns by their west edge, with the north end of each
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [$box xMin]
  if {![dict exists $columns $west] || [$box yMax] > [lindex [dict get $columns $west] 1]} {
    dict set columns $west [list [$box xMax] [$box yMax]]
  }
}

set count 0
set wests [lsort -integer [dict keys $columns]]
foreach west [lrange $wests 0 end-1] next [lrange $wests 1 end] {
  lassign [dict get $columns $west] east north
  set gap [expr {$next - $east}]
  if {$gap <= 0} {
    continue
  }
  set top [expr {min($north, [lindex [dict get $columns $next] 1])}]
  set blockage [odb::dbBlockage_create $block $east [expr {$top - $depth}] $next $top]
  $blockage setSoft
  incr count
}

utl::info FLW 912 "Channel mouths: $count soft blockages of $::env(MCI_MOUTH_DEPTH) um."
