# -----------------------------------------------------------------------------
# scan_swap.tcl  Replace functional flops by their scan twins
# -----------------------------------------------------------------------------

# =============================================================================
# Netlist edits
# =============================================================================

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_swap: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_replace_inst {block inst master pins} {
  set name      [$inst getName]
  set location  [$inst getLocation]
  set status    [$inst getPlacementStatus]
  set orient    [$inst getOrient]

  set nets {}
  foreach {old new} $pins {
    dict set nets $new [[$inst findITerm $old] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  return $twin
}

# =============================================================================
# Swap
# =============================================================================

# scan_replace crashes on ASAP7, so the flops are replaced in the database.
# SI stays open until the chains are stitched after global placement.

set db      [ord::get_db]
set block   [ord::get_db_block]
set exclude [expr {[info exists ::env(MCI_SCAN_EXCLUDE)] ? $::env(MCI_SCAN_EXCLUDE) : {}}]
set enable  [scan_net $block [expr {[info exists ::env(MCI_SCAN_ENABLE)] ? $::env(MCI_SCAN_ENABLE) : "scan_en"}]]

set swapped  0
set inverted 0
set skipped  {}

foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]

  if {![regexp {^DFF(H|L)Q(N?)x(\d)_ASAP7_75t_(\w+)$} $cell -> edge negated drive vt]} {
    continue
  }
  if {$edge ne "H" || [scan_excluded $name $exclude]} {
    lappend skipped $name
    continue
  }

  # DFFHQNx1..3 have SDFH twins of the same drive
  if {$negated eq "N"} {
    set twin [scan_replace_inst $block $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] {D D CLK CLK QN QN}]
    [$twin findITerm SE] connect $enable
    incr swapped
    continue
  }

  # DFFHQx4 has Q only: its twin drives QN and an inverter rebuilds Q
  set q_net  [[$inst findITerm Q] getNet]
  set twin   [scan_replace_inst $block $inst [$db findMaster SDFHx4_ASAP7_75t_$vt] {D D CLK CLK}]
  set qn_net [odb::dbNet_create $block ${name}_qn]
  [$twin findITerm QN] connect $qn_net
  [$twin findITerm SE] connect $enable
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
  [$inverter findITerm A] connect $qn_net
  if {$q_net ne "NULL"} {
    [$inverter findITerm Y] connect $q_net
  }
  incr swapped
  incr inverted
}

# Clock gates that synthesis inferred have their test enable tied low
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICGx*" [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $enable} {
    $test_enable disconnect
    $test_enable connect $enable
    incr gates
  }
}
utl::info FLW 903 "Scan swap: $gates clock gates given scan_en as their test enable."

utl::info FLW 901 "Scan swap: $swapped flops to SDFH, $inverted with an inverter for Q, [llength $skipped] left as they were."
foreach name $skipped {
  utl::info FLW 902 "Scan swap: left off the chains: $name"
}
