# dpe_top layout constraints
# The layout steps build and repair the top against the functional mode, with
# scan_en timed as in shift mode. Sign-off reads the functional and the shift
# mode constraints themselves; this file serves the layout steps alone.

source $::env(LEVEL_CONSTRAINTS_DIR)/dpe_top.func.sdc

# Scan enable
# The functional mode holds scan_en at 0, which leaves its net without a
# required time, so the repairs at placement buffered it for load and slew
# alone. In the whole sign-off of f703ffd that gave a chain of about 26
# buffers from the port to the engines, which missed shift-mode setup by
# 118.1 ps at SS. Here scan_en is free and carries its shift-mode budget: it
# arrives 2500 ps after the tester's clock edge and must meet the next edge
# 5000 ps on, so it has 2500 ps to reach any register, which set_max_delay
# gives from the port's own clock edge. Hold is the shift mode's: scan_en may
# change at the clock edge itself.
# In shift the two clocks run at one period, so a register of either domain
# meets scan_en from the edge of its own clock. With the functional periods
# apart, a budget from the other clock would not be the shift mode's, and
# those pairs are left out.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_input_delay {*}$noc_outside 0 -add_delay [get_ports scan_en]
set_max_delay 2500 -from [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks noc_clk]
set_false_path -from [get_clocks noc_clk] -through [get_ports scan_en] -to [get_clocks {core_clk axil_clk axil_clk_out}]
