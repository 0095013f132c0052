# -----------------------------------------------------------------------------
# 5_finish.tcl  Fill, outputs, extraction and the change count
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl
source $::env(MCI_FLOW)/eco/clock_network.tcl

eco_load 4_route
eco_read_constraints $::env(MCI_ECO_SDC)
set block [ord::get_db_block]
set out   $::env(MCI_ECO_DIR)

# Fillers back
filler_placement $::env(MCI_ECO_FILL_CELLS)
global_connect
check_placement

# =============================================================================
# Records
# =============================================================================

clock_network_write $block $::env(MCI_ECO_CLOCK_PORTS) $out/clock_eco.txt

# Own instances added, moved, resized and removed against the base; fill
# and tap cells are left out of both sides
set file [open [eco_input $out/cells_base.txt] r]
set base [dict create]
# Names hold brackets and backslashes, so lines are split, not read as lists
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line " "]
  dict set base [lindex $fields 0] [lrange $fields 1 end]
}
close $file

set count(added) 0
set count(moved) 0
set count(resized) 0
set count(kept) 0
set changes [open $out/5_changes.txt w]
foreach inst [$block getInsts] {
  if {![eco_own_instance $inst]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  if {![dict exists $base $name]} {
    incr count(added)
    puts $changes "added   $name $master $x $y"
    continue
  }
  lassign [dict get $base $name] base_master base_x base_y base_orient
  if {$x != $base_x || $y != $base_y || [$inst getOrient] ne $base_orient} {
    incr count(moved)
    puts $changes "moved   $name $master $base_x $base_y -> $x $y"
  }
  if {$master ne $base_master} {
    incr count(resized)
    puts $changes "resized $name $base_master -> $master"
  }
  dict set base $name seen
}
set count(removed) 0
dict for {name value} $base {
  if {$value ne "seen"} {
    incr count(removed)
    puts $changes "removed $name [lindex $value 0]"
  }
}
close $changes

set own   [dict size $base]
set share [expr {100.0 * ($count(added) + $count(moved)) / $own}]
set summary [open $out/5_count.txt w]
puts $summary [format "own_instances_base %d" $own]
foreach kind {added moved resized removed} {
  puts $summary [format "%-18s %d" $kind $count($kind)]
}
puts $summary [format "added_or_moved_pct %.2f" $share]
close $summary
utl::info FLW 958 [format "ECO changes: %d added, %d moved, %d resized, %d removed of %d own instances (%.2f %% added or moved)" \
  $count(added) $count(moved) $count(resized) $count(removed) $own $share]

# =============================================================================
# Outputs
# =============================================================================

eco_save 5_final
write_def $out/mci_top_eco.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/mci_top_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [eco_input $::env(MCI_ECO_RCX_RULES)]
write_spef $out/5_final.spef
