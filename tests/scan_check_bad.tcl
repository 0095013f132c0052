# -----------------------------------------------------------------------------
# scan_check_bad.tcl  A chain that mixes clocks must fail scan_check
# -----------------------------------------------------------------------------

# Deliberate test bug: a flop of chain 18 (clk_apb) takes its scan input
# from a clk_core flop. scan_check.tcl must stop on it.
read_db $::env(MCI_CHECK_DB)

if {[catch {source $::env(MCI_FLOW)/scan_check.tcl} message]} {
  puts "scan_check_bad: the clean chains already fail: $message"
  exit 1
}

set block    [ord::get_db_block]
set victim   ""
set intruder ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$victim eq "" && [string match u_apb.width_q* $name]} {
    set victim [$inst findITerm SI]
  }
  if {[string match u_ctrl.busy_q* $name]} {
    set intruder $inst
  }
}
if {$victim eq "" || $intruder eq ""} {
  puts "scan_check_bad: could not build the bad chain"
  exit 1
}
$victim disconnect
$victim connect [[$intruder findITerm QN] getNet]

if {![catch {source $::env(MCI_FLOW)/scan_check.tcl} message]} {
  puts "scan_check_bad: the check passed a chain that mixes clocks"
  exit 1
}
if {![string match "*chain 18 on clk_apb holds*on clk_core*" $message]} {
  puts "scan_check_bad: the check failed for another reason: $message"
  exit 1
}
puts "scan_check_bad: caught as expected: $message"
