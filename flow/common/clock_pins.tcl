# -----------------------------------------------------------------------------
# clock_pins.tcl  Clock pin slew and arrival, one corner and mode
# -----------------------------------------------------------------------------

foreach lib $::env(MCI_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(MCI_CLOCK_DB)
read_sdc $::env(MCI_CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MCI_CLOCK_SPEF)

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} {
      return $pin
    }
  }
  return ""
}

proc worst_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# =============================================================================
# Register clock pins
# =============================================================================

set db [ord::get_db]
set register_count 0
set register_worst 0.0
set register_where ""
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    if {[string match $::env(MCI_CLOCK_SRAMS) [$master getName]]} {
      lappend sram_pins $pin
    }
    continue
  }
  incr register_count
  set slew [worst_slew $pin]
  if {$slew > $register_worst} {
    set register_worst $slew
    set register_where [get_full_name $pin]
  }
}

# =============================================================================
# SRAM clock pins against the registers that they talk to
# =============================================================================

# The registers that drive an SRAM's inputs and those that its outputs
# reach; their mean clock arrival is what the SRAM is balanced to
set file [open $::env(MCI_CLOCK_OUT) w]
puts $file "corner $::env(MCI_CLOCK_CORNER)"
puts $file "mode $::env(MCI_CLOCK_MODE)"
puts $file [format "registers %d worst_slew %.2f %s" $register_count $register_worst $register_where]
puts $file "srams [llength $sram_pins]"
foreach pin $sram_pins {
  set cell   [get_cells -of_objects $pin]
  set inputs {}
  set outputs {}
  foreach data [get_pins -of_objects $cell] {
    if {[get_property $data is_clock] || [get_property [get_property $data liberty_port] is_clock]} {
      continue
    }
    if {[get_property $data direction] eq "input"} {
      lappend inputs $data
    } elseif {[get_property $data direction] eq "output"} {
      lappend outputs $data
    }
  }
  set peers {}
  if {[llength $inputs]} {
    lappend peers {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend peers {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set total 0.0
  set count 0
  foreach peer [lsort -unique $peers] {
    set master [$db findMaster [get_property $peer ref_name]]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    set peer_clock [clock_pin_of $peer]
    if {$peer_clock eq ""} {
      continue
    }
    set arrival [get_property $peer_clock arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  set arrival [get_property $pin arrival_max_rise]
  set mean [expr {$count ? $total / $count : 0.0}]
  puts $file [format "sram %s slew %.2f arrival %.2f peers %d peer_mean %.2f offset %.2f" \
    [get_full_name $pin] [worst_slew $pin] $arrival $count $mean [expr {$arrival - $mean}]]
}
close $file
