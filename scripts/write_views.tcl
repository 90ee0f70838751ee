# Hand-off views of a routed level

source $::env(SCRIPTS_DIR)/load.tcl

set design $::env(DESIGN_NAME)
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set database $::env(VIEWS_DATABASE)
set spef_corners $::env(VIEWS_EXTRACTION_CORNERS)
puts "views: $step of $design from $database"

# Read the libraries of this session's corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed layout
# A DEF needs the technology, the cells and the blocks read first.
if {[file extension $database] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}

# Set the layer and cut resistance
# Extraction takes them from the database, which the flow gave the platform's
# values. The technology LEF has none, so a layout read from DEF needs them.
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the parasitics for timing
# The constraints and timing views are timed on the build's own extraction
# of the level (VIEWS_TIMING_SPEF, the extraction that sign-off also makes,
# with the kit's cut resistance), not on the SPEF that the layout step writes
# here: on the A0 top of 0aedbd2 that SPEF gave the slow view a core_clk
# minimum period of 754.2 ps, over the 740.7 ps period, where the build's
# extraction gave 725.5 ps and sign-off +0.6 ps of setup slack.
proc read_extracted {out design corner} {
    set spef $::env(VIEWS_TIMING_SPEF)
    if {![file exists $spef]} {
        error "views: $spef is missing, the level's extraction of the build"
    }
    if {![file exists $out/$design.$corner.spef]} {
        error "views: $out/$design.$corner.spef is missing, write the layout views first"
    }
    read_spef $spef
}

# Read a mode's constraints on the built tree
# The port budgets in the constraints take the mean clock arrival of the
# routed tree, which the helper finds only once the tree is marked as built.
# The timer's own settings follow, so that gates are timed as sign-off times
# them.
proc read_mode {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
        source $::env(TIMING_SETTINGS)
    }
}

switch $step {
    layout {
        # Extract each corner and write its parasitics
        foreach {corner model} $spef_corners {
            puts "views: extraction corner $corner, model $model of $::env(RCX_RULES)"
            define_process_corner -ext_model_index $model $corner
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $out/$design.$corner.spef
        }
    }
    abstract {
        # Write the abstract
        # Every routing layer that the level uses is blocked over the die, so
        # the parent routes over the level only on the layers above it.
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }
    sdc {
        # Write one mode's constraints as the layout reads them
        set mode $::env(VIEWS_MODE)
        read_extracted $out $design [lindex $spef_corners 0]
        read_mode $::env(VIEWS_SDC)
        write_sdc -digits 4 $out/$design.$mode.sdc
        report_worst_slack -max
        report_worst_slack -min
    }
    liberty {
        # Write one corner's timing view
        # The constraints come without set_driving_cell, which would count the
        # port driver into every arc of the view.
        set corner $::env(CORNERS)
        if {[llength $corner] != 1} {
            error "views: a timing view needs exactly one corner, not '$corner'"
        }
        read_extracted $out $design [lindex $spef_corners 0]
        set source [open $::env(VIEWS_SDC)]
        set text [read $source]
        close $source
        set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
        set sdc $::env(VIEWS_WORK)/$design.$corner.view.sdc
        set handle [open $sdc w]
        puts $handle [join $lines "\n"]
        close $handle
        read_mode $sdc
        write_timing_model -corner $corner $out/${design}_$corner.lib
        report_worst_slack -max
        report_worst_slack -min
    }
    default {
        error "views: unknown step $step"
    }
}
puts "views: $step of $design done"
