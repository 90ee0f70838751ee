# B0 hold and slew ECO

source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]
set results $::env(RESULTS_DIR)

# Load the routed A0 layout
load_design a0_route.odb a0_route.sdc
set block [ord::get_db_block]

# Time both modes with the B0 constraints
# Each mode is timed at both corners, as sign-off does, so the shift mode
# gets scenes of its own beside the corners of the functional one.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Time gates as sign-off does
source $::env(ECO_TIMING_SETTINGS)

# Read the routed wires as the final extraction does
# The layers above M7 take the extraction rules' resistance for the estimates
# of new nets. The routed wires are extracted in a session of their own by
# the script that writes A0's final parasitics, which gives the cuts the
# kit's resistance: the layout tool's own extraction leaves it out, and the
# B0 engine view of af27689, written from that extraction, gave the top a
# minimum period of 759.0 ps where the same layout's sign-off met setup at
# 740.7 ps with 1.7 ps to spare.
if {[env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL]} {
  source $::env(PRE_FINAL_REPORT_TCL)
}
set extract_script [file join [file dirname [info script]] .. scripts extract_final.tcl]

proc extract_wires {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) $::extract_script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "ECO: the extraction wrote no $spef"
  }
  read_spef $spef
}

# Count slew misses with scan_mode free
# Case analysis holds the nets behind scan_mode constant, so the timer checks
# no slew on them, though sign-off does. The limits are the B0 SDC's.
proc count_slew_over {} {
  unset_case_analysis [get_ports scan_mode]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_mode]
  return $count
}

proc report_figures {label} {
  foreach scene [get_scenes *] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "ECO %s: scene %-10s setup %7.1f ps, hold %7.1f ps" $label [$scene name] $setup $hold]
  }
  set ::setup_slack [worst_slack -max]
  set ::hold_slack [worst_slack -min]
  set ::slew_misses [count_slew_over]
  set hold_ends [sta::endpoint_violation_count min]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps on %d ends, %d pins over their slew limit" \
    $label $::setup_slack $::hold_slack $hold_ends $::slew_misses]
}

extract_wires $results/a0_route.spef
report_figures "before"
report_checks -path_delay min -group_path_count 5
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_mode]
puts "ECO: timed in [expr {[clock seconds] - $start}] s"

# Keep the clock tree, the registers and the macros
# Repair may neither size nor buffer them. The clock nets are those that the
# tree builder marked.
set kept_cells 0
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr kept_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr kept_cells
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept_cells
  }
}

# Keep the nets of the memory pins
# Their wires and drivers stay as in A0. Nets rerouted to the dense pin edge
# of the 256x64 memories left M6 shorts there that three further router
# calls, each with new guides for the nets of the marker, could not clear.
# ECO_KEPT_MACROS names the masters, so that the top still repairs the
# nets of the engine pins.
set macro_nets 0
foreach inst [$block getInsts] {
  set kept 0
  foreach pattern $::env(ECO_KEPT_MACROS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set kept 1
    }
  }
  if {![[$inst getMaster] isBlock] || !$kept} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    incr macro_nets
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
        set_dont_touch [get_cells [[$driver getInst] getName]]
        incr kept_cells
      }
    }
  }
}
puts "ECO: $kept_nets clock nets, $macro_nets macro pin nets and $kept_cells cells kept"

# Note what stands
# Every instance and net is noted, so that only cells that a round adds or
# resizes are placed, and only the nets on their pins are routed again.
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

# Put the kept cells that stand too far from their A0 sites back
# Each goes back in its A0 size at the lowest threshold voltage of that
# footprint; the names of those brought back are returned.
proc bring_back {original_cells round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set returned {}
  dict for {name cell} $original_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign $cell master x y orient
    lassign [$inst getLocation] new_x new_y
    if {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu <= $::env(ECO_MAX_MOVE)} {
      continue
    }
    set fast [regsub {_(R|L|SL)$} $master {_SL}]
    if {[[ord::get_db] findMaster $fast] eq "NULL"} {
      set fast $master
    }
    if {[[$inst getMaster] getName] ne $fast} {
      $inst swapMaster [[ord::get_db] findMaster $fast]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    puts "ECO: round $round, $name back at its A0 site as $fast"
    lappend returned $name
  }
  puts "ECO: round $round, [llength $returned] cells brought back to their A0 sites"
  return $returned
}

# Bar inverters from the repair
# The floorplan check follows a scan chain through buffers only.
set_dont_use [concat $::env(DONT_USE_CELLS) INV* CKINV*]
# Read the repair options of the layout tool
source $::env(ECO_TOOL_OPTIONS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Repair, place and route in rounds
# New nets are timed from estimates until they are routed, so a later round
# mends what the routed wires show. The rounds end when one adds no cell, or
# when hold, slew and setup all meet.
set original_cells [lindex [layout_snapshot] 0]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lassign [layout_snapshot] routed_cells routed_pins
  global_route -start_incremental

  # Repair slew with scan_mode free
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]

  # Repair hold to the margin
  # Hold buffers take their names from the repair (hold*), by which their
  # share is counted.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -skip_gate_cloning {*}$::eco_repair_options {*}$::eco_hold_options -verbose

  # Win back setup where the buffers took it
  if {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
      {*}$::eco_repair_options -verbose
  }

  # Bring back the cells that a repair carried off
  # The slew repair places a driver that it makes larger in room nearby,
  # which took one buffer of the top 7.6 um from its A0 site, and the
  # legalizer, finding no room for a larger cell at its site, moves it as
  # far as it must. A cell that stands further from its A0 site than
  # ECO_MAX_MOVE, before or after the legalizer, goes back to that site in
  # its A0 size, at the lowest threshold voltage of that footprint, and the
  # legalizer places it from there.
  bring_back $original_cells $round

  # Place the new and resized cells
  # Every other cell is locked for the legalizer and released after it. A
  # kept cell that the legalizer carries too far is brought back and the
  # legalizer runs again, three times in all; what the last leaves stands,
  # and the move check counts it.
  for {set pass 1} {$pass <= 3} {incr pass} {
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
    detailed_placement -max_displacement $::env(ECO_MAX_MOVE)
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$pass == 3 || ![llength [bring_back $original_cells $round]]} {
      break
    }
  }
  check_placement -verbose

  # Find the nets whose pins changed
  set touched [dict create]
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
  set added [expr {[dict size $repaired_cells] - [dict size $routed_cells]}]
  puts "ECO: round $round, $added cells added, [dict size $touched] nets touched, $rewired wires removed"
  global_route -end_incremental
  detailed_route {*}$route_args

  # Route again the nets that the router left in violation
  # On the A0 of e29c17c the engine's round left one M6 short between two
  # nets beside a memory. The nets that a marker names lose their wires and
  # are routed again, up to twice.
  foreach retry {1 2} {
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set text [read $report]
    close $report
    if {![regexp {violation type} $text]} {
      break
    }
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]]
    global_route -start_incremental
    set cleared 0
    foreach item $names {
      set net [$block findNet [string range $item 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: round $round, retry $retry routes $cleared nets of the router's markers again"
    global_route -end_incremental
    detailed_route {*}$route_args
  }

  # Write the route before it is extracted
  # Extraction drops the router's patches from the wires in memory.
  orfs_write_db $results/5_2_route.odb

  # Stop on what the router leaves
  # Extraction refuses a layout with shorts, and the marker names the nets.
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set count [regexp -all {violation type} [read $report]]
  close $report
  if {$count} {
    error "ECO: round $round left $count router violations, see eco_route_drc.rpt"
  }

  # Time the round
  extract_wires $results/5_2_route.spef
  report_figures "round $round"
  puts "ECO: round $round done at [expr {[clock seconds] - $start}] s"
  if {$added == 0 && [dict size $touched] == 0} {
    break
  }
  if {$::slew_misses == 0 && $::setup_slack >= 0 && $::hold_slack >= 0} {
    break
  }
}

# Repair what the routed wires still miss
# The round times its new nets from estimates, and once routed some of them
# miss: on the A0 engine its buffer load_slew24431 read 200.7 ps at SS in
# sign-off. The layout tool's routed repair (eco_routed_repair in the tool
# options) times the routed nets, buffers and sizes where slew or timing
# misses, routes the change, times it again and undoes a round that does not
# gain, from ECO_ROUTED_ROUNDS rounds on. The kept cells and nets stay as
# they are, and the modes are timed with scan_mode held, as in the round.
# It replaces a wide rule for the nets left over the limit, which the router
# wrote at the least width (tools/README.rst) and which left the worst net of
# the engine's trial in turns that the repair did not take up.
# The repair legalizes its repeaters among the cells around them, and on the
# top of 2dbe1e5 it moved two leaf buffers of the A0 clock tree by 0.05 and
# 0.16 um, which the frozen tree forbids. The tree's cells are locked while
# it runs.
proc clock_tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}
if {$::env(ECO_ROUTED_ROUNDS) > 0 && ($::slew_misses > 0 || $::hold_slack < 0)} {
  set ::eco_route_args $route_args
  set tree_locked {}
  foreach inst [clock_tree_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend tree_locked $inst
    }
  }
  puts "ECO: [llength $tree_locked] clock tree cells locked for the routed repair"
  eco_routed_repair $::env(ECO_ROUTED_ROUNDS) $::env(ECO_SLEW_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(RCX_RULES)
  foreach inst $tree_locked {
    $inst setPlacementStatus PLACED
  }
  orfs_write_db $results/5_2_route.odb
  extract_wires $results/5_2_route.spef
  report_figures "routed repair"
}

# Recover setup by threshold voltage on the routed wires
# A cell of another threshold voltage has the same footprint and pins, so
# the route stands as it is. Buffers and sizes on estimated wires left the
# engine 35 ps short once routed. The swap aims ECO_SWAP_SETUP_MARGIN (ps)
# past zero: the B0 engine's view, written from a layout that this swap
# had left at -0.3 ps, gave the top a minimum period 8.4 ps over the clock
# period, where the A0 view's stood 23.1 ps under it.
if {$::setup_slack < $::env(ECO_SWAP_SETUP_MARGIN)} {
  set swap_cells [lindex [layout_snapshot] 0]
  repair_timing -setup -setup_margin $::env(ECO_SWAP_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint -verbose

  # Route again the nets of the cells that the swap changed in size
  # A footprint can hold cells of other drive strengths whose pins lie
  # elsewhere: on the top of 3200fb2 the swap took rebuffer19210 from BUFx4f
  # to BUFx5, whose input pin its old wire no longer reached. A change of
  # threshold voltage alone keeps the cell's layout.
  set swapped_nets [dict create]
  foreach inst [$block getInsts] {
    set old_master [regsub {_(R|L|SL)$} [lindex [dict get $swap_cells [$inst getName]] 0] ""]
    if {$old_master eq [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set swapped_nets [$net getName] $net
      }
    }
  }
  if {[dict size $swapped_nets]} {
    global_route -start_incremental
    dict for {name net} $swapped_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: threshold swap, [dict size $swapped_nets] nets of swapped cells routed again"
    global_route -end_incremental
    detailed_route {*}$route_args
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set count [regexp -all {violation type} [read $report]]
    close $report
    if {$count} {
      error "ECO: threshold swap left $count router violations, see eco_route_drc.rpt"
    }
    orfs_write_db $results/5_2_route.odb
    extract_wires $results/5_2_route.spef
  } else {
    orfs_write_db $results/5_2_route.odb
  }
  report_figures "threshold swap"
}

# Report what is left
report_checks -path_delay min -group_path_count 5
report_checks -path_delay max -group_path_count 5
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_mode]

# Count the change against A0
set moved 0
set resized 0
set largest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} {
    continue
  }
  lassign [dict get $original_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  set move [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
  if {$move > 0} {
    incr moved
    set largest [expr {max($largest, $move)}]
  }
}
set total [llength [$block getInsts]]
puts "ECO: [expr {$total - [dict size $original_cells]}] cells added to [dict size $original_cells],\
  $resized resized, $moved moved, largest move [format %.3f $largest] um"

# Check that the clock tree stands as in A0
# A tree cell that moved or changed its master fails the stage here, before
# fill and export.
set tree_changed {}
foreach inst [clock_tree_cells] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} {
    lappend tree_changed "$name (added)"
    continue
  }
  if {[dict get $original_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend tree_changed $name
  }
}
if {[llength $tree_changed]} {
  error "ECO: [llength $tree_changed] clock tree cells changed: [lrange $tree_changed 0 9]"
}
puts "ECO: the clock tree's cells stand as in A0"

# Keep the functional constraints for fill and the final report
write_sdc $results/5_1_grt.sdc

# Check the route
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
report_design_area
puts "ECO: done in [expr {[clock seconds] - $start}] s"
