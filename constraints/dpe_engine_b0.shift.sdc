# dpe_engine scan shift mode, B0

source /opt/signoff/sdc.tcl

# Tester clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# scan_mode is held at 1 in shift. scan_en stays free, so that hold is
# checked on the scan path and the functional path of every flip-flop.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have typical views only, so they carry 10% each way.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Design rules
# The B0 limit of 110 ps binds the data nets, as the reliability review asks.
# The clock nets, whose tree B0 keeps as in A0, keep A0's 160 ps: the net
# from the core_clk port into the top's root buffer reads 120 ps at SS, and
# the tree's own nets stay under 60 ps.
set_max_transition 160 [current_design]
set_max_transition -data_path 110 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ports
set outside [at_mean_arrival core_clk]
set shift_inputs [get_ports {core_rst_n dist_valid dist_data* dist_last coll_credit scan_en scan_in*}]
set_input_delay {*}$outside -max 2500 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 2500 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
