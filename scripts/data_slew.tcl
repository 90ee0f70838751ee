# Slew on data nets of a routed level
#
# The B0 limit of 110 ps is for data nets, and the B0 SDCs set it with
# set_max_transition -data_path on every clock. With propagated clocks the
# timer holds the pins of the clock trees to that limit as well, which the
# requirement does not ask of them. This check times one mode at one corner,
# lists every pin over its limit and says whether it lies in a clock network,
# and fails on a pin that does not, or on anything that it cannot read.
#
# Inputs (environment): DATA_SLEW_LEFS, DATA_SLEW_LIBS, DATA_SLEW_DEF,
# DATA_SLEW_SPEF, DATA_SLEW_SDC, DATA_SLEW_RC (the platform's setRC.tcl) and
# DATA_SLEW_REPORT (the list written).

proc fail {message} {
  puts "FAIL data slew: $message"
  exit 1
}

foreach name {LEFS LIBS DEF SPEF SDC RC REPORT} {
  if {![info exists ::env(DATA_SLEW_$name)] || $::env(DATA_SLEW_$name) eq ""} {
    fail "DATA_SLEW_$name is not set"
  }
}
foreach file [concat $::env(DATA_SLEW_LEFS) $::env(DATA_SLEW_LIBS) $::env(DATA_SLEW_DEF) $::env(DATA_SLEW_SPEF) $::env(DATA_SLEW_SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

if {[catch {
  foreach lef $::env(DATA_SLEW_LEFS) { read_lef $lef }
  foreach lib $::env(DATA_SLEW_LIBS) { read_liberty $lib }
  read_def $::env(DATA_SLEW_DEF)
  source $::env(DATA_SLEW_RC)
  read_spef $::env(DATA_SLEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(DATA_SLEW_SDC)
  set_propagated_clock [all_clocks]
  with_output_to_variable text {report_check_types -max_slew -violators}
} message]} {
  fail "timing: $message"
}

# Read the violators
# Each line of the report's table is a pin, its limit, its slew and its
# slack; the header lines are the only others, and any other line fails.
set data 0
set clock 0
set out [open $::env(DATA_SLEW_REPORT) w]
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    fail "unread line in the slew report: $line"
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    fail "no single pin or port named $name"
  }
  if {[sta::is_clock [lindex $pins 0]]} {
    set kind clock
    incr clock
  } else {
    set kind data
    incr data
  }
  puts $out [format "%-5s %-50s limit %7.2f slew %7.2f" $kind $name $limit $slew]
}
close $out
puts "data slew: $data data pins and $clock clock-network pins over their limit ($::env(DATA_SLEW_REPORT))"
if {$data > 0} {
  fail "$data data pins over their limit"
}
puts "PASS data slew"
