# -----------------------------------------------------------------------------
# export.tcl  DEF and netlists of a saved stage
# -----------------------------------------------------------------------------

read_db $::env(MCI_EXPORT_DB)
set block [ord::get_db_block]

# =============================================================================
# Supply connections
# =============================================================================

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "export: [llength $floating] supply pins on no net, first [lindex $floating 0]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# =============================================================================
# Files
# =============================================================================

write_def     $::env(MCI_EXPORT_STEM).def
write_verilog $::env(MCI_EXPORT_STEM).v

# The equivalence netlist leaves out ports that the RTL does not drive

foreach pattern $::env(MCI_EXPORT_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(MCI_EXPORT_STEM)_eq.v
