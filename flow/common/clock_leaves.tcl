# -----------------------------------------------------------------------------
# clock_leaves.tcl  Larger drivers for register clock pins over a slew bound
# -----------------------------------------------------------------------------

# The buffer that drives a register clock pin whose slew at the slow corner
# is over the bound (ps) is swapped for the next larger one of
# MCI_CLOCK_LEAF_SIZES, and a clock gate that drives one directly for the
# next of MCI_CLOCK_GATE_SIZES (names without the flavour, which stays), up to three
# rounds, with parasitics estimated from placement or global routes. Macro
# clock pins are left to their own buffers. At the top, gated branches in
# the crowded write lanes reached 63 to 99 ps after routing, against the
# kit's 60 ps, while the rest of the tree stayed under 55; a tighter bound
# for the whole tree made it larger, crowded the lanes more and left them
# worse.
proc size_clock_leaves {bound parasitics} {
  set chains [list $::env(MCI_CLOCK_LEAF_SIZES)]
  if {[info exists ::env(MCI_CLOCK_GATE_SIZES)]} {
    lappend chains $::env(MCI_CLOCK_GATE_SIZES)
  }
  set swapped 0
  estimate_parasitics $parasitics
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if {$master ne "NULL" && [$master isBlock]} {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $bound} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set cell [get_property [get_cells $name] ref_name]
      if {![regexp {^([^_]+)(_.*)$} $cell -> base flavour]} {
        continue
      }
      set larger ""
      foreach chain $chains {
        set index [lsearch -exact $chain $base]
        if {$index >= 0 && $index < [llength $chain] - 1} {
          set larger [lindex $chain [expr {$index + 1}]]
        }
      }
      if {$larger eq ""} {
        continue
      }
      replace_cell [get_cells $name] $larger$flavour
      incr changed
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
    estimate_parasitics $parasitics
  }
  utl::info FLW 913 "Clock leaf drivers: $swapped swaps toward $bound ps ($parasitics)."
}
