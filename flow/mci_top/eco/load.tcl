# -----------------------------------------------------------------------------
# load.tcl  ECO stage database, libraries and constraints
# -----------------------------------------------------------------------------

proc eco_input {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "eco: no file $path"
  }
  return $path
}

# Slow and fast corners, each with the partition's view and the SRAM's
# typical one; a report session takes the one in MCI_ECO_REPORT_CORNER
proc eco_read_libraries {} {
  set ::eco_corners {slow fast}
  if {[info exists ::env(MCI_ECO_REPORT_CORNER)] && $::env(MCI_ECO_REPORT_CORNER) ne ""} {
    set ::eco_corners $::env(MCI_ECO_REPORT_CORNER)
  }
  define_corners {*}$::eco_corners
  foreach corner $::eco_corners {
    foreach lib $::env(MCI_ECO_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner [eco_input $lib]
    }
  }
}

# Port budgets follow the built tree, as in the flow after clock tree
# synthesis
proc eco_read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc [eco_input $sdc]
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc eco_load {stage} {
  eco_read_libraries
  read_db [eco_input $::env(MCI_ECO_DIR)/$stage.odb]
}

proc eco_save {stage} {
  write_db $::env(MCI_ECO_DIR)/$stage.odb
}

# Placed instances of the top's own, without fill and tap cells, as
# name, master, location in nm and orientation
proc eco_own_instance {inst} {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return 0
  }
  return 1
}

proc eco_write_cells {block path} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    if {![eco_own_instance $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  close $file
}

# Nets whose wires the route stage takes out and routes again, a file for
# each stage that writes it, so that a stage run again replaces its own
# list: appended to one file, a second run of the repair stage left the
# first run's names in it, and the route stage took out other nets' wires
proc eco_note_nets {stage names} {
  set file [open $::env(MCI_ECO_DIR)/changed_nets_$stage.txt w]
  foreach name $names {
    puts $file $name
  }
  close $file
}
