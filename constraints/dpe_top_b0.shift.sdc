# dpe_top scan shift mode, B0

source /opt/signoff/sdc.tcl

# Tester clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name noc_clk -period 5000 [get_ports noc_clk]

# Forwarded clock
# The divider is bypassed in shift, so the AXI4-Lite registers and the
# forwarded port run on core_clk itself.
create_generated_clock -name axil_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports axil_clk_out]

# Uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# scan_mode is held at 1, which bypasses the divider and the reset
# synchronizers. scan_en stays free, so that hold is checked on the scan path
# and the functional path of every flip-flop.
set_case_analysis 1 [get_ports scan_mode]

# Resets
# The tester holds every reset inactive while it shifts, since a reset would
# clear the chains.
set_case_analysis 1 [get_ports {core_rst_n axil_rst_n noc_rst_n}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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

# Core side ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {s_axis_tready s_axis_dest_ready* m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# NoC side ports
set noc_outside [at_mean_arrival noc_clk]
set noc_inputs [get_ports {noc_in_data* noc_in_user* noc_in_valid noc_out_ready scan_in[8] scan_in[9]}]
set_input_delay {*}$noc_outside -max 2500 $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs

set noc_outputs [get_ports {noc_in_ready noc_out_data* noc_out_user* noc_out_valid scan_out[8] scan_out[9]}]
set_output_delay {*}$noc_outside -max 2500 $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs

# Scan enable
# scan_en reaches the flip-flops and clock gates of both domains. The tester
# runs both clocks at the same 200 MHz in shift, so the two are timed together
# here and scan_en is held to each.
set_input_delay {*}$core_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$noc_outside -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$noc_outside -min 0 -add_delay [get_ports scan_en]
