# Wire parasitics and timing settings for the timing views

# The flow's view step sources the parasitics file and no hook of its own,
# so the timing settings come with it here. Without them laypnr times two
# inputs of a gate that carry one signal as switching together, and the B0
# engine view of fe3c8a8 gave a minimum period of 756.2 ps where the same
# session with the settings gave 730.7 ps, as report_clock_min_period and
# sign-off read it.
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] timing_settings.tcl]
