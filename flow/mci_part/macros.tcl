# -----------------------------------------------------------------------------
# macros.tcl  Tile cache banks in four columns at the south
# -----------------------------------------------------------------------------

# =============================================================================
# Banks and core
# =============================================================================

# Banks of one reference cache, in bank order, found by master and name
proc cache_banks {block pattern} {
  set banks {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeram7_128x64" || ![string match $pattern $name]} {
      continue
    }
    if {![regexp {u_bank(\d+)} $name -> index]} {
      error "macros: no bank number in $name"
    }
    lappend banks [list $index $inst]
  }
  if {[llength $banks] != 8} {
    error "macros: [llength $banks] banks match $pattern, 8 expected"
  }
  lmap bank [lsort -integer -index 0 $banks] { lindex $bank 1 }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

set master  [[ord::get_db] findMaster fakeram7_128x64]
set width   [expr {[$master getWidth] / double($dbu)}]
set height  [expr {[$master getHeight] / double($dbu)}]
set channel $::env(MCI_BANK_CHANNEL)
set gap     $::env(MCI_BANK_GAP)

# =============================================================================
# Columns
# =============================================================================

# Pins are on the west edge in R0 (N) and on the east edge in MY (FN), so
# each pair faces its texel select across the channel. The outer columns
# sit on the core edges, since short rows beside a macro get no taps.
set columns [list \
  [list $core_west                                    MY] \
  [list [expr {$core_west + $width + $channel}]       R0] \
  [list [expr {$core_east - 2 * $width - $channel}]   MY] \
  [list [expr {$core_east - $width}]                  R0]]

# =============================================================================
# Placement
# =============================================================================

# Banks 0 to 3 of a reference stack in its FN column, 4 to 7 in its N column
foreach pattern [list $::env(MCI_BANKS_A) $::env(MCI_BANKS_B)] first_column {0 2} {
  set index 0
  foreach inst [cache_banks $block $pattern] {
    lassign [lindex $columns [expr {$first_column + $index / 4}]] x orient
    set y [expr {$core_south + ($index % 4) * ($height + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    incr index
  }
}
