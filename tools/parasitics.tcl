# Wire parasitics for estimates

# Estimate from the extraction rules
# With the platform's layer figures alone, laypnr's repair after global
# routing passed nets that extraction then found over the slew limit.
# set_extraction_rules_file, a command of laypnr's own, makes its estimates
# follow extraction, and -flow keeps them so when a step sources the
# platform's figures again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
