# Timing repair after placement

# Bar inverters from the repair
# The scan chains are stitched before this step, and an inverter pair put on
# a chain net hides the chain from the floorplan check, which follows buffers
# alone. Existing inverters keep their size.
set_dont_use [concat $::env(DONT_USE_CELLS) INV* CKINV*]
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Repair hold at the SRAM inputs
# With ideal clocks the only hold misses are registers placed right next to a
# macro pin, a few picoseconds each. The early SRAM clock branch covers them
# after the tree, so no margin is asked for here.
repair_timing -hold -hold_margin 0 -verbose

# Legalize the moved and added cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
