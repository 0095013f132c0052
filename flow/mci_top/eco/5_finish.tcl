# -----------------------------------------------------------------------------
# 5_finish.tcl  Fill, outputs, extraction and the change count
# -----------------------------------------------------------------------------

source $::env(MCI_FLOW)/eco/load.tcl
source $::env(MCI_FLOW)/eco/clock_network.tcl

eco_load 4_hold
eco_read_constraints $::env(MCI_ECO_SDC)
set block [ord::get_db_block]
set out   $::env(MCI_ECO_DIR)

# =============================================================================
# Fill read data buffers
# =============================================================================

# The fill read data inputs rise to 52 %, and on the routed wires a few of
# their paths end under the setup margin at SS. Sign-off and the flat
# timing of both levels pick reference registers a few ps apart near the
# mean clock arrival, and at the flat timing's the worst of these paths
# missed by 0.41 ps. Each buffer or inverter on such a path takes the
# super-low threshold flavour of its size: the footprint and pins are the
# same, so wires and fill stay as routed. On the ECO's extraction, three
# buffers so changed took the group from -0.4 to +24.6 ps at SS, with its
# hold at FF unchanged.
source $::env(MCI_FLOW)/eco/report.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [eco_input $::env(MCI_ECO_RCX_RULES)]
write_spef $out/5_routed.spef
foreach corner $::eco_corners {
  read_spef -corner $corner $out/5_routed.spef
}
proc fill_worst {delay corner} {
  set ends [eco_paths fill_read $delay $corner 1]
  if {![llength $ends]} {
    error "eco: no $delay path from the fill read data at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}
set setup_before [fill_worst max slow]
set hold_before  [fill_worst min fast]
set faster [dict create]
foreach path [eco_paths fill_read max slow 600] {
  if {[get_property $path slack] >= $::env(MCI_ECO_SETUP_MARGIN)} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} flavour]} {
      dict set faster [$inst getName] $flavour
    }
  }
}
dict for {name flavour} $faster {
  if {[[ord::get_db] findMaster $flavour] eq "NULL"} {
    error "eco: no master $flavour for $name"
  }
  set inst  [$block findInst $name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $inst $flavour
  $inst setDoNotTouch $touch
}
set setup_after [fill_worst max slow]
set hold_after  [fill_worst min fast]
utl::info FLW 961 [format "ECO fill read data: %d buffers to SL; setup at SS %.1f -> %.1f ps, hold at FF %.1f -> %.1f ps" \
  [dict size $faster] $setup_before $setup_after $hold_before $hold_after]
if {$hold_after < 0} {
  error "eco: the fill read data buffers in SL break hold at FF"
}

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

extract_parasitics -ext_model_file [eco_input $::env(MCI_ECO_RCX_RULES)]
write_spef $out/5_final.spef
