# Final extraction

# Read the finished layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def $::env(RESULTS_DIR)/6_final.def
set spef $::env(RESULTS_DIR)/6_final.spef
if {[info exists ::env(EXTRACT_DEF)]} {
  set def $::env(EXTRACT_DEF)
  set spef $::env(EXTRACT_SPEF)
}
read_def $def

source [file join [file dirname [info script]] .. flow common cut_resistance.tcl]

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete -force $spef
write_spef $spef
