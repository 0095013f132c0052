# -----------------------------------------------------------------------------
# pins.tcl  Top level pins by edge
# -----------------------------------------------------------------------------

proc port_list {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set width       [expr {[$die xMax] / double($dbu)}]
set height      [expr {[$die yMax] / double($dbu)}]
set core_south  [expr {[$core yMin] / double($dbu)}]
set part_height [expr {[[[ord::get_db] findMaster mci_part] getHeight] / double($dbu)}]

set corridor_top [expr {$core_south + $::env(MCI_CORRIDOR_HEIGHT)}]
set strip_south  [expr {$corridor_top + $::env(MCI_PART_GAP) + $part_height}]
set third        [expr {$width / 3}]

# =============================================================================
# North edge
# =============================================================================

# Write channel in the west third, fill read port in the east two thirds
set_io_pin_constraint -region [format "top:%.2f-%.2f" 2.0 [expr {$third - 2}]] \
  -pin_names [port_list {wr_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$third + 2}] [expr {$width - 2}]] \
  -pin_names [port_list {fill_*}]

# Core clock and reset midway along the strip, whose registers and
# handshake flops spread over the whole width
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$width / 2 - 10}] [expr {$width / 2 + 10}]] \
  -pin_names [port_list {clk_core rst_core_n}]

# =============================================================================
# West edge
# =============================================================================

# Node input, APB and the APB clock and reset beside the strip
set_io_pin_constraint -region [format "left:%.2f-%.2f" $strip_south [expr {$height - 2}]] \
  -pin_names [port_list {node_* apb_* clk_apb rst_apb_n}]

# Scan just below the strip, beside the first partition
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$strip_south - 40}] [expr {$strip_south - 2}]] \
  -pin_names [port_list {scan_*}]

# Pass-through entry and its clock at the corridor
set_io_pin_constraint -region [format "left:%.2f-%.2f" 1.0 [expr {$corridor_top + 4}]] \
  -pin_names [port_list {fab_w_* clk_fab}]

# =============================================================================
# East edge
# =============================================================================

# Pass-through exit at the corridor
set_io_pin_constraint -region [format "right:%.2f-%.2f" 1.0 [expr {$corridor_top + 4}]] \
  -pin_names [port_list {fab_e_*}]
