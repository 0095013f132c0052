# -----------------------------------------------------------------------------
# clock_split.tcl  Clock leaves split where routed pins exceed a slew bound
# -----------------------------------------------------------------------------

# The router keeps only the tree's trunk nets to the clock layers; leaf
# nets take any layer. In the crowded write lanes of the top one leaf of
# twelve registers, driven by a BUFx16f, was routed on M3 and M4 around
# the lane's south side (118 um of wire), and its two farthest clock pins
# read 61 ps at SS on the extraction with 42 ps at the driver: the wire,
# not the driver, made the slew, so a larger driver could not mend it.
#
# split_clock_leaves takes the register clock pins over the bound (ps, at
# the slowest corner loaded) on the parasitics that are loaded. For each
# buffer that drives one, its sinks are cut in two along the longer side
# of their bounding box; a copy of the buffer, fed by the same net, is
# placed at the centre of the half that holds the worst pin and takes
# those sinks. Both halves stay at the same depth of the tree, so the
# registers keep their level. Clock gates and macro pins are left alone.
# Returns the list of nets whose wires must be routed again.

proc clock_pin_worst_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc split_clock_leaves {bound report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set over  [dict create]
  foreach pin [all_registers -clock_pins] {
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    set slew [clock_pin_worst_slew $pin]
    if {$slew <= $bound} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $over $name] || [lindex [dict get $over $name] 0] < $slew} {
      dict set over $name [list $slew [get_full_name $pin]]
    }
  }

  set file [open $report a]
  set nets {}
  set count 0
  foreach name [dict keys $over] {
    lassign [dict get $over $name] slew worst_pin
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      puts $file [format "kept     %-40s %-22s %.2f ps at %s (not a buffer)" $name [$master getName] $slew $worst_pin]
      continue
    }
    set input  [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net  [$input getNet]
    set out_net [$output getNet]

    # Sinks and their centres; the worst pin names the half that moves
    set sinks {}
    set worst_iterm "NULL"
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sinks [list $iterm $x $y]
      # The database escapes the brackets that the timer's names leave bare
      set sink_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$sink_name eq [string map {\\ ""} $worst_pin]} {
        set worst_iterm $iterm
      }
    }
    if {[llength $sinks] < 4 || $worst_iterm eq "NULL"} {
      puts $file [format "kept     %-40s %-22s %.2f ps at %s (%d sinks)" $name [$master getName] $slew $worst_pin [llength $sinks]]
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set order [lsort -integer -index $axis $sinks]
    set half  [expr {[llength $order] / 2}]
    set low   [lrange $order 0 [expr {$half - 1}]]
    set high  [lrange $order $half end]
    set moved $high
    foreach sink $low {
      if {[lindex $sink 0] eq $worst_iterm} {
        set moved $low
      }
    }

    # The copy, at the centre of the half that it takes
    set cx 0
    set cy 0
    foreach sink $moved {
      incr cx [lindex $sink 1]
      incr cy [lindex $sink 2]
    }
    set cx [expr {$cx / [llength $moved]}]
    set cy [expr {$cy / [llength $moved]}]
    set index 0
    while {[$block findInst clkbuf_split_${index}] ne "NULL"} {
      incr index
    }
    set copy     [odb::dbInst_create $block $master clkbuf_split_${index}]
    set copy_net [odb::dbNet_create $block clknet_split_${index}]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $in_net
    [$copy findITerm Y] connect $copy_net
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend nets $in_net $out_net $copy_net
    incr count
    puts $file [format "split    %-40s %-22s %.2f ps at %s: %d of %d sinks to %s" \
      $name [$master getName] $slew $worst_pin [llength $moved] [llength $sinks] [$copy getName]]
  }
  close $file
  if {$count} {
    global_connect
  }
  utl::info FLW 917 "Clock leaf split: [dict size $over] drivers over $bound ps, $count split."
  return [lsort -unique $nets]
}
