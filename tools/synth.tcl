# Synthesis of one level

lassign $argv top file_list sdc_file netlist out_dir threads box box_lib
set_thread_count $threads
puts "synth: $top with $threads threads into $netlist"

# Read the kit at the slow corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
}

# Read the macros after the kit, which sets the units
read_liberty [lmap macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28} { file join $kit $macro.lib }]
if {$box_lib ne ""} {
    read_liberty $box_lib
}

# Bar the cells the layout will not take
# The platform keeps its smallest cells and the scan and gate cells out of
# placement, and DFFHQx4 and the asynchronous and Q-output flops have no scan
# twin to swap to.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}

# Keep SLVT to the logic
# Flip-flops stay in LVT and RVT, which holds SLVT well under a third of the
# cells.
set_dont_use {DFF*_ASAP7_75t_SL}

# Keep the registers as written
# Registers that are constant or equal from reset on would otherwise be joined
# or dropped, which the register-by-register check against the RTL cannot
# follow. Each register also keeps the polarity of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set handle [open $file_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle
if {$box ne ""} {
    read_rtl -top $top -blackbox $box {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Time the ports from the registers' clock edge
# The port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal here. Otherwise every input would also carry the
# depth of the estimated tree.
set_clock_latency 0 [all_clocks]

# Build
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# Write the netlist
write_netlist $netlist

# Write the reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# Count cells by kind
set total 0
set flops 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell area] eq ""} {
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
        incr flops
    }
    if {[string match {*_ASAP7_75t_SL} $master]} {
        incr slvt
    }
}
set counts [list \
    "cells $total" \
    "flops $flops" \
    "slvt_cells $slvt" \
    [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0.0}]] \
    [format "cell_area_um2 %.1f" $cell_area] \
    "macros $macros" \
    [format "macro_area_um2 %.1f" $macro_area] \
    "worst_slack_ps [worst_slack -max]" \
    "total_negative_slack_ps [total_negative_slack -max]"]
set handle [open $out_dir/counts.txt w]
puts $handle [join $counts "\n"]
close $handle
foreach line $counts {
    puts "synth: $line"
}
