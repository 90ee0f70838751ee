# dpe_top functional mode, B0

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]

# AXI4-Lite clock
# axil_clk is created on the clock buffer behind the divider register, not on
# the register output, because the tree builder stops on a generated clock at
# a register's own output.
set divider_buffer [get_pins u_clk_rst.u_axil_buffer.u_cell/Y]
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 $divider_buffer

# Forwarded AXI4-Lite clock
# The AXI4-Lite master runs on this copy, so its port is the reference for the
# AXI4-Lite budgets.
create_generated_clock -name axil_clk_out -source $divider_buffer -divide_by 1 [get_ports axil_clk_out]

# NoC clock
create_clock -name noc_clk -period 909.1 [get_ports noc_clk]

# Uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Clock domains
# noc_clk is asynchronous to core_clk but shares no logic with it or with the
# clocks divided from it. No clock group is declared, because one that matches
# no path is refused, and any path that appeared between them would be timed.

# Test controls
# scan_mode and scan_en are tied low in functional use, which selects the
# divided clock and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Resets
# A reset input is asserted asynchronously and reaches only the first stage of
# its synchronizers, since scan_mode at 0 shuts the bypass. core_rst_n and
# axil_rst_n both feed the divider reset synchronizer on core_clk, so both are
# bounded to one core_clk period.
set core_first_stages [get_pins {u_clk_rst.u_core_sync.stage1_q*/D u_clk_rst.u_axil_sync.stage1_q*/D u_clk_rst.u_divider_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n}] -to $core_first_stages 740.7
# The first synchronizer stage resolves an edge that comes too early, so the
# reset inputs need no hold check.
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}] -to $core_first_stages
# noc_rst_n goes only to the NoC synchronizer, bounded to one noc_clk period.
set noc_first_stage [get_pins {u_clk_rst.u_noc_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency -from [get_ports noc_rst_n] -to $noc_first_stage 909.1
# The same holds for noc_rst_n at its first stage.
set_false_path -hold -from [get_ports noc_rst_n] -to $noc_first_stage

# Register reset stages
# The ready and logic stages of axil_rst_n run on core_clk, so that they act
# while the divider is held, and change only at a core_clk edge at which
# axil_clk rises or after which it does not rise at the next edge. Their paths
# into the register domain and to its ports therefore have two core_clk
# cycles. The paths are named through the functional inputs of the stages'
# bypass cells, because the scan swap renames the stage registers after the
# constraints are first read. Only the two stage registers, on core_clk, drive
# those pins, so the pins and the capturing clocks name the paths alone. The
# reset unit's own test asserts that timing of the stages.
set axil_reset_stages [get_pins {u_clk_rst.u_axil_ready_bypass.u_cell/B1 u_clk_rst.u_axil_logic_bypass.u_cell/B1}]
set_multicycle_path 2 -setup -start -through $axil_reset_stages -to [get_clocks {axil_clk axil_clk_out}]
set_multicycle_path 1 -hold -start -through $axil_reset_stages -to [get_clocks {axil_clk axil_clk_out}]

# Scan paths
# With scan_en at 0 every flip-flop ignores its scan input, so the chains carry
# no functional data. The scan ports and the chain hops between engines keep
# their delays here but are timed in shift mode only. make scan-proof checks
# on the netlist of each level that scan_in reaches only SI pins whose SE
# follows scan_en.
set_false_path -from [get_ports scan_in*]
# The scan outputs are read only by the tester, in shift.
set_false_path -to [get_ports scan_out*]
# Chains that enter an engine come from the last flip-flop of the chain before.
set_false_path -through [get_pins u_engine*/scan_in*]

# Input stream, output stream and core scan chains
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 300 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs

set stream_outputs [get_ports {s_axis_tready s_axis_dest_ready* m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 300 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite and interrupt
set axil_outside [at_mean_arrival axil_clk_out]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$axil_outside -max 740 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs

set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_output_delay {*}$axil_outside -max 740 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# NoC link and NoC scan chains
set noc_outside [at_mean_arrival noc_clk]
set noc_inputs [get_ports {noc_in_data* noc_in_user* noc_in_valid noc_out_ready scan_in[8] scan_in[9]}]
set_input_delay {*}$noc_outside -max 410 $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs

set noc_outputs [get_ports {noc_in_ready noc_out_data* noc_out_user* noc_out_valid scan_out[8] scan_out[9]}]
set_output_delay {*}$noc_outside -max 410 $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs
