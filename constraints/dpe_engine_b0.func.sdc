# dpe_engine functional mode, B0

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# scan_mode and scan_en are tied low in functional use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Spine link ports
# Every port is registered inside, and the link registers in the spine stand
# next to the pins, so 450 ps of the cycle is given to the spine side of each
# hop and the rest to the port buffer and the register inside.
set outside [at_mean_arrival core_clk]
set link_inputs [get_ports {core_rst_n dist_valid dist_data* dist_last coll_credit scan_in*}]
set_input_delay {*}$outside -max 450 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

set link_outputs [get_ports {dist_credit coll_valid coll_data* coll_last scan_out*}]
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
