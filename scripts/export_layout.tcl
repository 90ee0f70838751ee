# Export of a level's layout

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(EXPORT_STAGE)
load_design $stage.odb $stage.sdc

# Time as sign-off does
# The timing settings make the layout tool's delay calculation follow
# sign-off's where their defaults differ.
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
    source $::env(TIMING_SETTINGS)
}

set out $::env(EXPORT_DIR)
set name $::env(EXPORT_NAME)
puts "export: $stage of $::env(DESIGN_NAME) to $out/$name.*"

# Write the layout and its netlist
write_def $out/$name.def
write_verilog $out/$name.v

# Check the placement
set placement ok
if {[catch {check_placement -verbose} message]} {
    set placement "failed: $message"
}

# Check the supply connections
set supply ok
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        set supply "failed on $net: $message"
    }
}

# Time the layout
# A routed layout is timed with its extracted wires, read for each corner, and
# with the clocks propagated through the built tree.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set_propagated_clock [all_clocks]

    # Read the level's constraints again
    # The port delays follow the mean clock arrival as it stands when the
    # SDC is read, and the stage's SDC holds the numbers of an earlier
    # session, so the budgets are taken anew from the extracted clock, as
    # sign-off takes them.
    if {[info exists ::env(LEVEL_SDC_FILE)]} {
        set ::clock_tree_built 1
        read_sdc $::env(LEVEL_SDC_FILE)
        set_propagated_clock [all_clocks]
    }
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $out/${name}_paths.txt
report_checks -path_delay min -group_path_count 5 >> $out/${name}_paths.txt
report_tns > $out/${name}_tns.txt
if {[file exists $spef]} {
    report_clock_skew >> $out/${name}_paths.txt
    report_clock_latency >> $out/${name}_paths.txt
}

# Write the summary
set handle [open $out/${name}_summary.txt w]
puts $handle "setup_slack_ps [worst_slack -max]"
puts $handle "hold_slack_ps [worst_slack -min]"
puts $handle "instances [llength [get_cells *]]"
puts $handle "placement $placement"
puts $handle "supply $supply"
close $handle
puts "export: setup [worst_slack -max], hold [worst_slack -min], placement $placement, supply $supply"
