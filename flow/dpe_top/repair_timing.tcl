# Timing repair after placement

# Bar inverters from the repair
# The scan chains are already stitched, and the floorplan check follows a
# chain through buffers only, so an inverter pair on a chain hop would break
# it. Inverters already in the netlist can still be resized.
set_dont_use [concat $::env(DONT_USE_CELLS) INV* CKINV*]

# Read the repair options of the layout tool
# They set how much area the repair may spend for the period.
if {![info exists ::env(PLACE_TOOL_OPTIONS)]} {
  error "Placement repair: PLACE_TOOL_OPTIONS is not set"
}
source $::env(PLACE_TOOL_OPTIONS)
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Repair hold
# With ideal clocks no hold path misses at the top, so this only keeps the
# setup repair from making one.
repair_timing -hold -hold_margin 0 -verbose

# Legalize the moved and added cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
