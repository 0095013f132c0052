# -----------------------------------------------------------------------------
# blockages.tcl  Keep strip logic out of the fabric corridor
# -----------------------------------------------------------------------------

# The corridor below the partitions holds the pass-through stations. The
# rest of it is blocked softly, so that the global placer keeps the strip's
# logic out while repair and legalization may still put buffers on the
# fabric wires there.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set south [$core yMin]
set north [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mci_part"} {
    set north [expr {min($north, [[$inst getBBox] yMin])}]
  }
}

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box xMax]]
  }
}

set west [$core xMin]
foreach fence [lsort -integer -index 0 $fences] {
  lassign $fence fence_west fence_east
  if {$fence_west > $west} {
    [odb::dbBlockage_create $block $west $south $fence_west $north] setSoft
  }
  set west $fence_east
}
[odb::dbBlockage_create $block $west $south [$core xMax] $north] setSoft
