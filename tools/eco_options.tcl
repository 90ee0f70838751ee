# Repair options of laypnr for the B0 ECO

# Keep the cells in place
# laypnr's repair_timing moves cells along late paths and places a crowded
# die again unless told not to, which the ECO's 3 um limit forbids. Logic is
# neither rebuilt nor rewritten.
set ::eco_repair_options {-skip_remap -skip_cell_moves -skip_placing_again}

# Pad only the ends that miss hold
# Without -hold_missed_only, the first trial on the A0 engine added 1,135
# buffers to keep margin at ends that already met it, where 22 ends missed.
set ::eco_hold_options {-hold_missed_only}

# Repair on the routed wires
# laypnr's routed repair times the layout from its own extraction, repairs
# slew by buffers and sizes and setup and hold by the ECO's options, routes
# what it changed and extracts again, and keeps a round only where it gains.
# The ECO's own round times new nets from estimates, and on the A0 engine
# its buffer load_slew24431 read 200.7 ps at sign-off once routed.
# $rounds most rounds, $slew_margin percent of the slew limit kept in hand,
# $hold_margin hold slack to aim for (time units), $rules extraction rules.
proc eco_routed_repair {rounds slew_margin hold_margin rules} {
  repair_routed_timing -rounds $rounds -more_rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin 10] \
    -repair_args [concat {-skip_pin_swap -skip_gate_cloning} $::eco_repair_options] \
    -hold_args [concat {-skip_pin_swap -skip_gate_cloning} $::eco_repair_options $::eco_hold_options] \
    -route_args $::eco_route_args
}
