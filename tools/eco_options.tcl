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
