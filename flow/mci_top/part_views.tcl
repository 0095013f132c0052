# -----------------------------------------------------------------------------
# part_views.tcl  Partition abstract and timing view for one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which hides hold misses at the top
foreach lib $::env(MCI_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(MCI_VIEW_DB)
read_sdc $::env(MCI_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(MCI_VIEW_CORNER)
write_timing_model -library_name mci_part_$corner -cell_name mci_part \
  $::env(MCI_VIEW_OUT)/mci_part_$corner.lib

# Every layer that the partition uses is blocked over its whole area
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MCI_VIEW_OUT)/mci_part.lef
}
