# Clock buffers onto the supply straps of the routed engine
# The tree's root and branch buffers go onto the VDD straps before the tree is
# finished (cts_post.tcl), the leaf buffers are left where the tree put them.
# A leaf buffer in a macro channel can stand at the end of an M2 rail segment,
# far from a via stack: a trial engine read 0.467% of VDD drop at
# clkbuf_leaf_0_core_clk beside a luma memory, against 0.4%. Moving the
# channel leaf buffers while the tree was built moved the whole route and cost
# 32 ps of setup, so this stage moves them on the routed database: each leaf
# buffer within CLOCK_STRAP_CHANNEL um of a macro's side goes onto the nearest
# VDD strap, and so does every SRAM branch buffer that the placement steps
# after the tree took off its strap (a trial read 0.463% at one). The root and
# branch buffers stay. Every other cell stays, and only the nets on the moved
# buffers are routed again. The moved SRAM branch buffers shift the SRAMs'
# clocks, which took hold to -2.2 ps in a trial, so the stage then repairs
# hold on the extracted route, as sign-off reads it, and routes the nets of
# the new and moved cells.

source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]
set results $::env(RESULTS_DIR)

# Start from the router's own database
set unmoved $results/5_2_route_unmoved.odb
if {![file exists $unmoved] || [file mtime $unmoved] < [file mtime $results/5_1_grt.odb]} {
  file copy -force $results/5_2_route.odb $unmoved
}
load_design 5_2_route_unmoved.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VDD straps and macro sides
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
if {![llength $straps] || ![llength $macro_boxes]} {
  error "Supply moves: [llength $straps] VDD straps and [llength $macro_boxes] macros found"
}
proc in_channel {box} {
  set channel [expr {round($::env(CLOCK_STRAP_CHANNEL) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach macro $::macro_boxes {
    if {[$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax] &&
        [$box xMax] > [$macro xMin] - $channel && [$box xMin] < [$macro xMax] + $channel} {
      return 1
    }
  }
  return 0
}

# Move the channel leaf buffers, and the SRAM branch buffers that the later
# placement steps took off their straps
global_route -start_incremental
set reach [expr {2 * $dbu}]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sram_clock_buf* $name] && !([string match clkbuf_leaf_* $name] && [in_channel [$inst getBBox]])} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach strap $straps {
    if {$best eq "" || abs($strap - $middle) < abs($best - $middle)} {
      set best $strap
    }
  }
  if {abs($best - $middle) > $reach || abs($best - $middle) < $dbu / 4} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $best - $middle}] $y
  lappend moved $inst
}
puts "Supply moves: [llength $moved] clock buffers moved onto the VDD straps"

# Legalize the moved buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the nets on the moved buffers again
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set rewired 0
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
}
puts "Supply moves: $rewired wires removed"
global_route -end_incremental
detailed_route {*}$route_args

# Repair hold on the extracted route
source $::env(TIMING_SETTINGS)
set extract_script [file join [file dirname [info script]] .. .. scripts extract_final.tcl]
set def $results/5_2_route_supply.def
set spef $results/5_2_route_supply.spef
write_def $def
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) $spef
exec $::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# Repair slew on the extracted route
# The repair after global routing keeps a wide margin, but a long channel net
# can still come out longer once routed: a trial engine read 182.8 ps at an
# AND5 input at sign-off against 160 ps, on a 61 um net along a memory
# channel. Only the nets over SUPPLY_SLEW_MARGIN (%) under the limit change.
repair_design -slew_margin $::env(SUPPLY_SLEW_MARGIN) -cap_margin 10
repair_timing -hold -hold_margin $::env(SUPPLY_HOLD_MARGIN) -verbose
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Supply moves: slew and hold repair added or changed $changed cells"
global_route -end_incremental
detailed_route {*}$route_args
orfs_write_db $results/5_2_route.odb

# Check the route
if {![design_is_routed]} {
  error "Supply moves left unrouted nets"
}
puts "Supply moves: done in [expr {[clock seconds] - $start}] s"
