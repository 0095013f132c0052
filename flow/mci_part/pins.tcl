# -----------------------------------------------------------------------------
# pins.tcl  Every signal pin on the north edge
# -----------------------------------------------------------------------------

# The links run north into the top's strip, so every signal port, the clock
# included, goes on the north edge; place_pins then orders them by wire length
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend ports [$bterm getName]
  }
}

set_io_pin_constraint -region top:* -pin_names $ports
