# -----------------------------------------------------------------------------
# check_handoff_sdc.tcl  Hand-off SDC read with the hand-off views alone
# -----------------------------------------------------------------------------

set folder  $::env(MCI_CHECK_FOLDER)
set level   $::env(MCI_CHECK_LEVEL)
set mode    $::env(MCI_CHECK_MODE)
set corners {SS TT FF}
set views   {SS slow TT typical FF fast}
set name    "check_handoff_sdc: $level $mode"

proc fail {text} {
  global name
  puts "$name: FAIL $text"
  exit 1
}

# =============================================================================
# Files
# =============================================================================

set netlist $folder/netlist/$level.v
set sdc     $folder/sdc/${level}_$mode.sdc
set missing {}
foreach corner $corners {
  set libs($corner) $::env(MCI_CHECK_KIT_LIBS_$corner)
  if {$level eq "mci_top"} {
    lappend libs($corner) $folder/lib/mci_part_[dict get $views $corner].lib
  }
  set spef($corner) $folder/spef/${level}_$corner.spef
}
foreach path [concat $netlist $sdc $libs(SS) $libs(TT) $libs(FF) $spef(SS) $spef(TT) $spef(FF)] {
  if {![file isfile $path] || [file size $path] == 0} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# =============================================================================
# Views
# =============================================================================

if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
} message]} {
  fail "views: $message"
}

sta::redirect_string_begin
set failed [catch {
  read_verilog $netlist
  link_design $level
} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  fail "views: $message"
}

# Fill, decap and tap cells have no timing view and link as black boxes.
# Any other cell must link to a view, the partition among them.
foreach {-> module} [regexp -all -inline {module (\S+) not found} $text] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $module]} {
    fail "no timing view of $module"
  }
}
if {$level eq "mci_top" && ![llength [get_cells -quiet -filter "ref_name == mci_part" *]]} {
  fail "no mci_part instance in $level"
}

foreach corner $corners {
  if {[catch {read_spef -corner $corner $spef($corner)} message]} {
    fail "$spef($corner): $message"
  }
}

# =============================================================================
# Constraints
# =============================================================================

# Nothing outside the hand-off may be sourced, and every message that the
# reader gives fails the check
rename ::source ::check_source
proc ::source {args} {
  error "source [lindex $args end]: a hand-off SDC sources no file"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
rename ::source {}
rename ::check_source ::source

set messages [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
if {$failed} {
  lappend messages $message
}
if {[llength $messages]} {
  foreach line $messages {
    puts "$name: $line"
  }
  fail "reading $sdc gave [llength $messages] [expr {[llength $messages] == 1 ? "message" : "messages"}]"
}

# Port delays as the timer holds them, one line a port, clock and side
set file [file tempfile written]
close $file
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file
file delete $written

set delays 0
set referenced 0
set ports {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    fail "unread port delay '$line'"
  }
  incr delays
  if {[string match "*-reference_pin*" $line]} {
    incr referenced
  }
  dict set ports $port 1
}
if {![dict size $ports]} {
  fail "no port delay in $sdc"
}

# =============================================================================
# Timing
# =============================================================================

set_propagated_clock [all_clocks]

proc worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no timed path for [concat $delay $args]"
  }
  format %+.2f $worst
}

puts "$name: $delays port delays ($referenced against a reference pin) on [dict size $ports] ports"
puts "$name: worst setup [worst_slack max] ps, hold [worst_slack min] ps over $corners"
puts "$name: from inputs setup [worst_slack max -from [all_inputs]] ps, hold [worst_slack min -from [all_inputs]] ps"
puts "$name: to outputs setup [worst_slack max -to [all_outputs]] ps, hold [worst_slack min -to [all_outputs]] ps"
puts "$name: PASS"
