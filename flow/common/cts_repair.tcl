# Repair after the clock tree

# Time the layout with the built tree
# The port budgets follow the mean clock arrival, which the SDC reads only
# once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

# Release scan_en
# With scan_en free, the shift paths from each flop's Q to the next SI get
# hold repair here and at global route.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair slew, setup and hold
# Inverters stay barred, as at placement, so that no chain hop gets an inverter pair.
set_dont_use [concat $::env(DONT_USE_CELLS) INV* CKINV*]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin 10
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Mend the hold misses that repair left
# Repair leaves an end whose padding it finds would cost setup elsewhere,
# such as the chain hop behind the clock divider, which the tree clocks about
# 370 ps ahead of the registers. Each such end gets a string of buffers in
# front of its own pin, counted at 10 ps a buffer at the fast corner.
foreach round {1 2 3} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0} {
      lappend misses [list $pin $slack]
    }
  }
  puts "Hold mend: round $round, [llength $misses] ends miss hold"
  if {![llength $misses]} {
    break
  }
  foreach item $misses {
    lassign $item pin slack
    set count [expr {int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 10.0))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::env(HOLD_MEND_BUFFER) -load_pins $pin \
        -buffer_name hold_mend -net_name hold_mend
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
report_worst_slack -min
