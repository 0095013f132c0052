# -----------------------------------------------------------------------------
# cts_prepare.tcl  Take macro clock pins off before the tree
# -----------------------------------------------------------------------------

# =============================================================================
# Clock wires
# =============================================================================

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M6, and M5 (19 ohm/um) is the closer figure for its trunks
set_wire_rc -clock -layer M5

# =============================================================================
# Macro clock pins
# =============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off here and hung on
# the register tree once it is built (cts_repair.tcl). MCI_MACRO_CLOCK_MASTERS
# narrows this to some masters. A hardened block left on the clock is
# balanced by the tree builder against the insertion delay of its view.
set masters [expr {[info exists ::env(MCI_MACRO_CLOCK_MASTERS)] ? $::env(MCI_MACRO_CLOCK_MASTERS) : "*"}]
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set listed 0
  foreach pattern $masters {
    if {[string match $pattern [$master getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property [get_property $pin liberty_port] is_clock]} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 910 "Macro clocks: [llength $::macro_clock_pins] clock pins taken off for the tree."
