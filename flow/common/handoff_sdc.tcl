# -----------------------------------------------------------------------------
# handoff_sdc.tcl  Reference registers of a level's port delays
# -----------------------------------------------------------------------------

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff_sdc: no file $path"
  }
  return $path
}

# Every corner is loaded at once, so that at_mean_arrival takes the one
# register nearest the mean clock arrival at SS, TT and FF together. Sign-off
# times one corner a session and picks another register at each, within a
# few fs of that corner's mean, and a hand-off SDC can name only one.
set corners $::env(MCI_HANDOFF_CORNERS)
define_corners {*}$corners

# =============================================================================
# Layout and parasitics, as sign-off reads them
# =============================================================================

foreach corner $corners {
  foreach lib $::env(MCI_HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner [input_file $lib]
  }
}
foreach lef $::env(MCI_HANDOFF_LEFS) {
  read_lef [input_file $lef]
}
read_def [input_file $::env(MCI_HANDOFF_DEF)]

foreach corner $corners {
  read_spef -corner $corner [input_file [string map [list CORNER $corner] $::env(MCI_HANDOFF_SPEF)]]
}

# =============================================================================
# Reference registers
# =============================================================================

# Port budgets follow the built tree, and the parasitics are read before
# the SDC. A source trace puts the recorder in place each time the SDC
# sources the helper that defines at_mean_arrival.
set ::clock_tree_built 1

proc recorded_at_mean_arrival {clock} {
  global references
  set words [helper_at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff_sdc: at_mean_arrival $clock gave no reference register"
  }
  set name [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set pin  [get_full_name [lindex $words $at+1]]
  if {[dict exists $references $name] && [dict get $references $name] ne $pin} {
    error "handoff_sdc: $name took [dict get $references $name] and then $pin"
  }
  dict set references $name $pin
  return $words
}

proc wrap_at_mean_arrival {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival ::helper_at_mean_arrival
    interp alias {} ::at_mean_arrival {} recorded_at_mean_arrival
  }
}

set references {}
trace add execution source leave wrap_at_mean_arrival
read_sdc [input_file $::env(MCI_HANDOFF_SDC)]
trace remove execution source leave wrap_at_mean_arrival
if {![dict size $references]} {
  error "handoff_sdc: the SDC took no reference register from at_mean_arrival"
}

# Arrival of the register's rising clock edge, midway between early and
# late, against the mean over the clock's registers at each corner
proc corner_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "handoff_sdc: no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
  expr {($early + $late) / 2 - $edge}
}

set file [open $::env(MCI_HANDOFF_REFERENCES) w]
dict for {clock pin} $references {
  set line [list $clock $pin]
  foreach corner $corners {
    lappend line $corner [format %.6f [corner_arrival $clock [get_pins $pin] $corner]] \
      [format %.6f [mean_clock_arrival $clock $corner]]
  }
  puts $file [join $line]
}
close $file
