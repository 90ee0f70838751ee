# Repair of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]
set results $::env(RESULTS_DIR)

# Keep the router's own database
# The stage always starts from the route that the router wrote, so that it
# can be run again on the same route. A copy older than the global route
# belongs to an earlier route and is replaced.
set unrepaired $results/5_2_route_unrepaired.odb
if {![file exists $unrepaired] || [file mtime $unrepaired] < [file mtime $results/5_1_grt.odb]} {
  file copy -force $results/5_2_route.odb $unrepaired
}
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
set block [ord::get_db_block]
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
  source $::env(TIMING_SETTINGS)
}

# Time the layout with the built tree
# The port budgets follow the mean clock arrival, which the SDC reads only
# once the tree is built. scan_en stays free, as in the repair after the
# tree, so that the shift hops keep their hold repair.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Time the shift mode beside the functional one
# With scan_mode at 1 the AXI4-Lite registers run on core_clk itself, and the
# paths between them and the core registers need hold there as well, which
# the functional constraints do not show: the layout of 1e99b3c missed hold in
# shift mode by 14.9 ps at FF on 557 such endpoints. The shift mode gets a
# scene at each corner, so that the repairs below see both modes.
proc read_shift_mode {} {
  read_sdc -mode shift $::env(LEVEL_SHIFT_SDC_FILE)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
read_shift_mode
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

# Read the routed wires as sign-off does
# The layout tool's own extraction read the clock trunk about 38 ps earlier
# than sign-off's extractor, which counts the cut resistance, so each round
# writes the layout as DEF and times it with the final extraction's
# parasitics.
source [file join [file dirname [info script]] final_report.tcl]
set extract_script [file join [file dirname [info script]] .. .. scripts extract_final.tcl]

proc extract_corners {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) $::extract_script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "Route repair: the extraction wrote no $spef"
  }
  read_spef $spef

  # Take the port budgets from the extracted clock
  # The SDC ties each port delay to the mean clock arrival as it stands when
  # the SDC is read, and sign-off reads it after the parasitics.
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  read_shift_mode
}

# Count slew over a limit with scan_mode free
# The case analysis holds the nets behind scan_mode constant, so the timer
# checks no slew on them, though sign-off does.
proc count_slew_over {limit} {
  unset_case_analysis [get_ports scan_mode]
  set_max_transition $limit [current_design]
  set count [sta::max_slew_violation_count]
  if {$limit == 160} {
    report_check_types -max_slew -max_capacitance -violators
  }
  set_max_transition 160 [current_design]
  set_case_analysis 0 [get_ports scan_mode]
  return $count
}

proc report_figures {label} {
  set ::slew_misses [count_slew_over 160]
  puts "Route repair $label: setup [format %.1f [worst_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
  puts "Route repair $label: $::slew_misses pins over 160 ps, [count_slew_over 110] over 110 ps"
  report_checks -path_delay max -group_path_count 3
  report_checks -path_delay min -group_path_count 3
}

extract_corners $results/5_2_route_unrepaired.spef
report_figures "before"
puts "Route repair: extracted in [expr {[clock seconds] - $start}] s"

# Note what stands
# Every instance and net is noted, so that only cells that a round adds,
# resizes or moves are placed, and only the nets on their pins are routed
# again.
proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $pins]
}

# Space the slow north port wires
# The ports on the north edge reach the spine on M7 over 150 um of the north
# engine, where no repeater can stand. Pins that fall on an M7 strap are led
# down the nearest free track, next to another port's wire, and such a pair
# couples enough to break the slew limit. Each port wire over the slew aim
# gets two free tracks on either side and is routed again in the first round.
# The rule is kept off the other port wires, because spacing them all sent
# some of them round the straps and made them longer.
create_ndr -name port_spacing -spacing {M7 *3}
set aim [expr {160.0 * (1 - $::env(REPAIR_SLEW_MARGIN) / 100.0)}]
set die [$block getDieArea]
set port_nets {}
unset_case_analysis [get_ports scan_mode]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact $port_nets [$net getName]] >= 0} {
    continue
  }
  set north 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [$box yMax] >= [$die yMax]} {
        set north 1
      }
    }
  }
  if {!$north} {
    continue
  }
  set slews {0}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lappend slews [get_property $pin slew_max]
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend slews [get_property [get_ports [$bterm getName]] slew_max]
  }
  if {[tcl::mathfunc::max {*}$slews] > $aim} {
    assign_ndr -ndr port_spacing -net [$net getName]
    lappend port_nets [$net getName]
  }
}
set_case_analysis 0 [get_ports scan_mode]
puts "Route repair: [llength $port_nets] north port wires over [format %.0f $aim] ps spaced"

# Bar inverters from the repair
# The floorplan check follows a scan chain through buffers only.
set_dont_use [concat $::env(DONT_USE_CELLS) INV* CKINV*]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Registers clocked through a clock gate, past the tree's buffers
proc gated_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend registers $load
      }
    }
  }
  return $registers
}

# Worst setup slack of the paths that some cells launch
proc launch_slack {insts} {
  set worst ""
  foreach inst $insts {
    foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Mean rising arrival over clock pins at one scene
proc mean_clock_arrival {pins clock scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {!$count} {
    error "Route repair: no $clock arrival at [llength $pins] clock pins"
  }
  return [expr {$sum / $count}]
}

# The engine view's clock-tree path at the slow corner
# The view gives the mean insertion of the engine's port registers as its
# clock-tree path; the first entry of the table is taken.
proc engine_tree_path {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "dpe_engine_slow.lib"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {timing_type : max_clock_tree_path;\s+cell_rise\([^)]*\) \{\s+values\("([-0-9.]+)} $text -> value]} {
      return $value
    }
    error "Route repair: no clock-tree path of core_clk in $lib"
  }
  error "Route repair: no engine view among the slow libraries"
}

# Size a delay buffer for the gap of a pin
# Each cell is tried in turn on the buffer, and the one that leaves the
# smallest gap stays; the gap left is returned.
proc fit_delay_buffer {buffer pin cells target} {
  set best ""
  foreach cell $cells {
    replace_cell $buffer $cell
    set left [expr {$target - [mean_clock_arrival $pin core_clk slow]}]
    if {$best eq "" || abs($left) < abs([lindex $best 1])} {
      set best [list $cell $left]
    }
  }
  replace_cell $buffer [lindex $best 0]
  return [lindex $best 1]
}

# The delay buffer in front of a pin, or an empty string
proc engine_delay_buffer {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match engine_clock_delay* [[$iterm getInst] getName]]} {
      return [sta::db_to_sta_inst [$iterm getInst]]
    }
  }
  return ""
}

# Clock the engines on the top registers
# The tree builder puts each engine's clock pin ahead of the top registers by
# the view's clock-tree path, on estimated wires. Routed, the pins do not
# keep that offset: in the build of 2dbe1e5 they were 13.1 to 32.2 ps early
# at SS. Each engine's clock pin that is more than
# ROUTE_REPAIR_ENGINE_CLOCK_TOLERANCE_PS early gets a delay buffer, of the
# cell among ROUTE_REPAIR_ENGINE_DELAY_CELLS whose delay, as the timer reads
# it on the pin at SS, leaves the smallest gap; a buffer that leaves a larger
# gap than none is taken out again. One fixed cell served badly: in the build
# of 2dbe1e5 a BUFx2_ASAP7_75t_R added 52 to 57 ps, so the four engines that
# took one came out 22 to 33 ps late, the two with 13 ps to go took none, and
# flat timing read the engines' registers 42.1 ps apart at SS. The links
# between the spine and the engines had over 70 ps of setup and hold slack at
# both corners in flat timing, which covers a shift of that size.
proc delay_engine_clocks {} {
  set tree_path [engine_tree_path]
  set top_pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
    if {![regexp {^u_engine\d+/} [get_full_name $pin]]} {
      lappend top_pins $pin
    }
  }
  set top_mean [mean_clock_arrival $top_pins core_clk slow]
  set target [expr {$top_mean - $tree_path}]
  puts [format "Route repair: core_clk top registers at %.1f ps at SS over %d pins, engine clock-tree path %.1f ps" \
    $top_mean [llength $top_pins] $tree_path]
  set cells {}
  foreach name $::env(ROUTE_REPAIR_ENGINE_DELAY_CELLS) {
    set cell [get_lib_cells -quiet */$name]
    if {![llength $cell]} {
      error "Route repair: no delay cell $name"
    }
    lappend cells [lindex $cell 0]
  }
  set tolerance $::env(ROUTE_REPAIR_ENGINE_CLOCK_TOLERANCE_PS)
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_engine* [$inst getName]]} {
      lappend engines [$inst getName]
    }
  }

  # Two passes, since engines that share a leaf net change each other's
  # arrival: the second sizes each buffer again on its neighbour's.
  foreach pass {1 2} {
    foreach name $engines {
      set pin [get_pins $name/core_clk]
      set arrival [mean_clock_arrival $pin core_clk slow]
      set gap [expr {$target - $arrival}]
      set buffer [engine_delay_buffer $pin]
      if {$buffer ne ""} {
        set left [fit_delay_buffer $buffer $pin $cells $target]
        puts [format "Route repair: pass %d, %s/core_clk %.1f ps early, %s gives %.1f ps early" \
          $pass $name $gap [get_property $buffer ref_name] $left]
        continue
      }
      if {$gap <= $tolerance} {
        puts [format "Route repair: pass %d, %s/core_clk %.1f ps early, kept" $pass $name $gap]
        continue
      }
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
        -buffer_name engine_clock_delay -net_name engine_clock_delay]
      if {$buffer eq "" || $buffer eq "NULL"} {
        error "Route repair: no delay buffer inserted before $name/core_clk"
      }
      set left [fit_delay_buffer $buffer $pin $cells $target]
      if {abs($left) >= abs($gap)} {
        remove_buffers [list $buffer]
        puts [format "Route repair: pass %d, %s/core_clk %.1f ps early, no delay cell closes it" $pass $name $gap]
        continue
      }
      puts [format "Route repair: pass %d, %s/core_clk %.1f ps early, %s gives %.1f ps early" \
        $pass $name $gap [get_property $buffer ref_name] $left]
    }
  }
}

# Repair, place and route in rounds
# The new nets are timed from estimates until they are routed, so each later
# round mends what the routed wires show. The rounds end when one adds no
# cell, or when the limits hold with setup slack of at least
# ROUTE_REPAIR_SETUP_FLOOR, which covers the difference between this
# extraction and sign-off's. A fourth round is allowed: on the route of
# af27689 with the clock gates' threshold swap, the third round's buffers left
# one pin at 163.2 ps, which only a round on their routed wires could see.
set rerouted $port_nets
foreach round {1 2 3 4} {
  lassign [layout_snapshot] routed_cells routed_pins
  global_route -start_incremental
  if {$round == 1} {
    delay_engine_clocks
  }

  # Repair slew with scan_mode free
  # Sign-off checks the slew of the scan_mode tree, which the earlier
  # repairs never saw under the case analysis.
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]

  # Repair setup
  # The logic and the pins stay as they are.
  repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_remap -verbose

  # Delay the clock of gates whose enable is still late
  # An enable under the setup floor counts as late, because sign-off read a
  # skid gate's enable 1.6 ps slower than this extraction did.
  # The tree clocks the clock gates about 200 ps ahead of the registers, so
  # an enable that comes from a port has that much less time. A buffer in
  # front of the gate's clock pin gives the enable its delay, and the
  # registers behind the gate are clocked that much later, which their own
  # paths pay for. A gate's clock is delayed only while the paths that its
  # registers launch keep more slack than the enable after the delay: in the
  # trial that delayed the collector's output gate in each of three rounds,
  # its enable came to -4.0 ps and its registers' output paths to -21.7 ps.
  # A late gate of a slower threshold voltage first takes the fastest one of
  # its footprint, whose enable setup is about 29 ps shorter at SS for ICGx1
  # (42 against 71 ps): the build of af27689 left the collector's output gate
  # at -13.0 ps with its clock kept, since its registers launch with 24.8 ps.
  foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -quiet [get_full_name $inst]/ENA]
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack >= $::env(ROUTE_REPAIR_SETUP_FLOOR)} {
      continue
    }
    set master [get_property $inst ref_name]
    set fast [regsub {_(R|L)$} $master {_SL}]
    if {$fast ne $master && [llength [get_lib_cells -quiet */$fast]]} {
      replace_cell $inst [lindex [get_lib_cells */$fast] 0]
      puts "Route repair: round $round, [get_full_name $inst] enable at [format %.1f $slack] ps,\
        $master swapped for $fast"
      continue
    }
    set launch [launch_slack [gated_registers [sta::sta_to_db_inst $inst]]]
    if {$launch ne "" && $launch - $slack <= 2 * $::env(ROUTE_REPAIR_GATE_DELAY_PS)} {
      puts "Route repair: round $round, [get_full_name $inst] enable at [format %.1f $slack] ps,\
        its registers launch at [format %.1f $launch] ps, clock kept"
      continue
    }
    insert_buffer -buffer_cell $::env(ROUTE_REPAIR_GATE_DELAY_CELL) \
      -load_pins [get_pins [get_full_name $inst]/CLK] -buffer_name gate_delay -net_name gate_delay
    puts "Route repair: round $round, [get_full_name $inst] enable at [format %.1f $slack] ps,\
      its registers launch at [expr {$launch eq "" ? "-" : [format %.1f $launch]}] ps, clock delayed"
  }

  # Repair hold to the margin
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Place the new and resized cells
  # Every other cell is locked for the legalizer and released after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} {
      continue
    }
    if {[dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the nets whose pins changed
  set touched [dict create]
  foreach name $rerouted {
    dict set touched $name 1
  }
  lassign [layout_snapshot] repaired_cells repaired_pins
  dict for {name cell} $repaired_cells {
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $cell} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name count} $repaired_pins {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] != $count} {
      dict set touched $name 1
    }
  }

  # Route them again
  set rewired 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "Route repair: round $round, [expr {[dict size $repaired_cells] - [dict size $routed_cells]}] cells added,\
    [dict size $touched] nets touched, $rewired wires removed"
  global_route -end_incremental
  detailed_route {*}$route_args
  set rerouted {}

  # Write the route before it is extracted
  # Extraction drops the router's patches from the wires in memory.
  orfs_write_db $results/5_2_route.odb

  # Time the round
  extract_corners $results/5_2_route.spef
  report_figures "round $round"
  puts "Route repair: round $round done at [expr {[clock seconds] - $start}] s"
  if {[dict size $repaired_cells] == [dict size $routed_cells]} {
    break
  }
  if {$::slew_misses == 0 && [worst_slack -max] >= $::env(ROUTE_REPAIR_SETUP_FLOOR)
      && [worst_slack -min] >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
}

# Widen the wires of the nets that still miss the slew limit
# A north port wire over the middle engine can take no repeater, and the
# spacing rule of the first round may not be enough: in the build of 34ac9ac
# the input s_axis_tdata[40] still reached its buffer at 163.1 ps after four
# rounds. Nets over 160 ps, save the clock nets, are routed again at twice
# the layers' width and spacing, which about halves their resistance.
if {$::slew_misses > 0} {
  create_ndr -name route_repair_wide -width "*2" -spacing "*2"
  unset_case_analysis [get_ports scan_mode]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_case_analysis 0 [get_ports scan_mode]
  set wide {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set ports [get_ports -quiet $pin]
    if {[llength $ports]} {
      set nets [get_nets -quiet -of_objects $ports]
    } else {
      set nets [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    }
    foreach sta_net $nets {
      set net [$block findNet [get_full_name $sta_net]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[lsearch -exact $wide [$net getName]] < 0} {
        lappend wide [$net getName]
      }
    }
  }
  if {![llength $wide]} {
    error "Route repair: $::slew_misses pins over 160 ps, and no data net found under them"
  }
  global_route -start_incremental
  foreach name $wide {
    set net [$block findNet $name]
    assign_ndr -ndr route_repair_wide -net $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Route repair: [llength $wide] nets over 160 ps routed again with the wide rule: $wide"
  global_route -end_incremental
  detailed_route {*}$route_args
  orfs_write_db $results/5_2_route.odb
  extract_corners $results/5_2_route.spef
  report_figures "wide wires"
}

# Check the route
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "Route repair left unrouted nets"
}
report_design_area
puts "Route repair: done in [expr {[clock seconds] - $start}] s"
