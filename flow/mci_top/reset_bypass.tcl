# -----------------------------------------------------------------------------
# reset_bypass.tcl  Direct feed from reset ports to scan bypasses
# -----------------------------------------------------------------------------

# With scan_mode at 1 each reset port reaches the synchronous resets through
# the bypass AO22 of its mci_reset_sync, and the port keeps the one-period
# bound of an asynchronous input. Placement repair sees functional mode only,
# where that input is held off, and left it at the end of the port's slew chain
# (eleven buffers, about 380 ps at SS), so 283 shift-mode paths missed by
# up to 256 ps. Each bypass input is moved to the port net here and given a
# buffer of its own beside the port's input buffer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set moved 0
foreach port $::env(MCI_RESET_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "reset_bypass: no port $port"
  }
  set port_net [$bterm getNet]

  # Nets behind the port through buffers only, and the port's input buffer
  set nets [list $port_net]
  set port_buffer "NULL"
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      if {$index == 0 && $port_buffer eq "NULL"} {
        set port_buffer $inst
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
      }
    }
  }
  if {$port_buffer eq "NULL"} {
    error "reset_bypass: $port drives no buffer"
  }
  set buffer_x [[$port_buffer getBBox] xMin]
  set buffer_y [[$port_buffer getBBox] yMin]

  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $::env(MCI_RESET_BYPASS) [$inst getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      $iterm disconnect
      $iterm connect $port_net
      insert_buffer -buffer_cell $::env(MCI_RESET_BUFFER) -load_pins $pin \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
        -buffer_name reset_bypass_feed -net_name reset_bypass_net
      incr moved
    }
  }
}

if {!$moved} {
  error "reset_bypass: no input of $::env(MCI_RESET_BYPASS) behind $::env(MCI_RESET_PORTS)"
}
utl::info FLW 920 "Reset bypass: $moved inputs fed straight from their reset port."
