# -----------------------------------------------------------------------------
# pins.tcl  Top level pins from the pin order file
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set order_file [expr {[info exists ::env(MCI_PIN_ORDER)] ? $::env(MCI_PIN_ORDER) : "$::env(MCI_FLOW)/pin_order.txt"}]
set pattern    [expr {[info exists ::env(MCI_PIN_MOVE)] ? $::env(MCI_PIN_MOVE) : "*"}]

# =============================================================================
# Pin order
# =============================================================================

set file [open $order_file r]
set lines [split [read $file] "\n"]
close $file

set listed [dict create]
set segments [dict create]
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "pins: unparsed line in $order_file: $line"
  }
  lassign $line name edge order layer low high
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name is not a port of [$block getName]"
  }
  dict set listed $name 1
  dict lappend segments [list $edge $low $high] [list $order $name $layer]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "pins: [$bterm getName] is missing from $order_file"
  }
}

# =============================================================================
# Free tracks
# =============================================================================

# Tracks of a layer along an edge, less those that a supply strap of the
# same layer covers within 10 um of that edge
proc free_tracks {block layer edge} {
  set die  [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        set near [switch $edge {
          north {expr {[$wire yMax] > [$die yMax] - $reach}}
          south {expr {[$wire yMin] < [$die yMin] + $reach}}
          east  {expr {[$wire xMax] > [$die xMax] - $reach}}
          west  {expr {[$wire xMin] < [$die xMin] + $reach}}
        }]
        if {!$near} {
          continue
        }
        if {$edge in {north south}} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        } else {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$track + $clearance > $low && $track - $clearance < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# =============================================================================
# Placement
# =============================================================================

# Pins of a segment spread evenly over its span in order. Each takes the
# free track of its layer nearest its share, and never one at or below the
# previous pin's on that layer, so that pins keep their order and never
# overlap. The placer moves each pin's centre inside the die edge and says
# so for every pin, which is expected here.
suppress_message PPL 70
set placed 0
dict for {segment members} $segments {
  lassign $segment edge low high
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  set low_dbu  [expr {round($low * $dbu)}]
  set high_dbu [expr {round($high * $dbu)}]
  set step [expr {($high_dbu - $low_dbu) / double($count)}]

  set last [dict create]
  set index 0
  foreach member $members {
    lassign $member order name layer_name
    set layer [$tech findLayer $layer_name]
    if {![dict exists $last $layer_name]} {
      set tracks($layer_name,$edge) [free_tracks $block $layer $edge]
      dict set last $layer_name -1
    }
    set target [expr {$low_dbu + ($index + 0.5) * $step}]
    incr index

    set tracks_here $tracks($layer_name,$edge)
    set choice -1
    set previous [dict get $last $layer_name]
    for {set slot [expr {$previous + 1}]} {$slot < [llength $tracks_here]} {incr slot} {
      set position [lindex $tracks_here $slot]
      if {$position < $low_dbu} {
        continue
      }
      set choice $slot
      set next [lindex $tracks_here [expr {$slot + 1}]]
      if {$next eq "" || abs($next - $target) >= abs($position - $target)} {
        break
      }
    }
    if {$choice < 0 || [lindex $tracks_here $choice] > $high_dbu} {
      error "pins: $name finds no free $layer_name track on the $edge edge within $low to $high um"
    }
    dict set last $layer_name $choice
    set position [expr {[lindex $tracks_here $choice] / double($dbu)}]

    if {![string match $pattern $name]} {
      continue
    }
    set location [switch $edge {
      north {list $position [expr {[$die yMax] / double($dbu)}]}
      south {list $position [expr {[$die yMin] / double($dbu)}]}
      east  {list [expr {[$die xMax] / double($dbu)}] $position}
      west  {list [expr {[$die xMin] / double($dbu)}] $position}
    }]
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr placed
  }
}

unsuppress_message PPL 70
utl::info FLW 940 "Pins: $placed placed from $order_file"
