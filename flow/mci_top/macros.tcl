# -----------------------------------------------------------------------------
# macros.tcl  Partition row, node store and write buffers
# -----------------------------------------------------------------------------

proc instances_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Down to a multiple of step above origin, in um
proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set row_height 0.27

# =============================================================================
# Partition row
# =============================================================================

set parts [instances_of $block mci_part u_part*]
if {[llength $parts] != 4} {
  error "macros: [llength $parts] instances of mci_part, 4 expected"
}

set part_master [[lindex $parts 0] getMaster]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set channel     $::env(MCI_PART_CHANNEL)

set row_width [expr {4 * $part_width + 3 * $channel}]
if {$channel > 12.0 || $row_width > $core_east - $core_west} {
  error "macros: partition row of $row_width um with $channel um channels does not fit the core"
}

# Origins on the M5 track pitch, so that the partitions' north pins meet the
# top's vertical tracks, and on a row boundary
set part_south [snap [expr {$core_south + $::env(MCI_CORRIDOR_HEIGHT) + $::env(MCI_PART_GAP)}] $core_south $row_height]
set part_north [expr {$part_south + $part_height}]
set first_x    [expr {$core_west + ($core_east - $core_west - $row_width) / 2}]

foreach inst $parts index {0 1 2 3} {
  set x [snap [expr {$first_x + $index * ($part_width + $channel)}] 0 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $part_south] -orientation R0
}

if {$core_north - $part_north < $::env(MCI_STRIP_MIN)} {
  error "macros: the strip above the partitions is [expr {$core_north - $part_north}] um tall"
}

# =============================================================================
# Strip SRAMs
# =============================================================================

# Two facing pairs a group. Pins sit on the west edge in R0 (N) and on the
# east edge in MY (FN), so each pair shares one channel of pin logic. The
# banks stand flush with the core's north edge, where the rows above them
# would be too short to get taps.
set ram_master  [[ord::get_db] findMaster fakeram_256x64]
set ram_width   [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height  [expr {[$ram_master getHeight] / double($dbu)}]
# Origins on 2.16 um, where rows and the M4 tracks of the pins coincide
set ram_south   [snap [expr {$core_north - $ram_height}] 0 2.16]
set ram_channel $::env(MCI_RAM_CHANNEL)

proc place_ram_group {banks west width channel south} {
  if {[llength $banks] != 4} {
    error "macros: [llength $banks] banks in a group, 4 expected"
  }
  set pitch [expr {$width + $channel}]
  foreach inst $banks slot {0 1 2 3} orient {MY R0 MY R0} {
    set x [snap [expr {$west + $slot * $pitch}] $west 0.054]
    place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orient
  }
}

# Node store at the west end, next to the node input pins
set node_banks [instances_of $block fakeram_256x64 $::env(MCI_NODE_BANKS)]
place_ram_group $node_banks $core_west $ram_width $ram_channel $ram_south

# Write buffers across the east end of the west third, toward the middle
set write_west [expr {$core_west + $::env(MCI_WRITE_BANKS_X)}]
set write_banks [instances_of $block fakeram_256x64 $::env(MCI_WRITE_BANKS)]
place_ram_group $write_banks $write_west $ram_width $ram_channel $ram_south
