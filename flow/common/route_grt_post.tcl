# Global routing follow-up

# Repair timing where the last routes cost it
# Each incremental route after a repair takes some nets round the congestion
# at the macro pins, two to four times their direct length, and detailed
# routing keeps to those guides. Timing is repaired first, so that the slew
# rounds below come last.
estimate_parasitics -global_routing
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_long_nets.rpt
  estimate_parasitics -global_routing
}

# Buffer the nets that the last routes made long
# Each round repairs slew on the final guides, and its own incremental route
# can lengthen other nets, so the rounds go on until none is over the limit.
# Detailed routing still took channel nets up to 40% beyond their guides, so
# these rounds repair toward a tighter slew than the earlier repairs.
foreach round {1 2 3 4} {
  set violators [sta::max_slew_violation_count]
  puts "Global routes: $violators pins over their slew limit before round $round"
  if {$round > 1 && $violators == 0} {
    break
  }
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_long_nets.rpt
  estimate_parasitics -global_routing
}
puts "Global routes: [sta::max_slew_violation_count] pins over their slew limit after the rounds"
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
