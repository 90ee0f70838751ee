# Floorplan and scan check

set layout $::env(LAYOUT)
set level_config $::env(LEVEL_CONFIG)
puts "check: $layout against $level_config"

# Read the layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
  read_def $layout
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set edge_tolerance [expr {$dbu / 2}]

# Read the flow settings
set settings {}
set handle [open $level_config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

# Count the results
set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Sort the instances
set macros {}
set hard_blocks {}
set cell_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match {fake*} $name]} {
      lappend macros $inst
    } else {
      lappend hard_blocks $inst
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  } elseif {![string match {FILLER*} $name] && ![string match {DECAP*} $name]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}

# Measure the core
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]

# Check the routing layers
set expected_layer [dict get {dpe_engine M6 dpe_top M7} $design]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
check routing_layer [expr {$max_layer eq $expected_layer}] "MAX_ROUTING_LAYER $max_layer, planned $expected_layer"
set top_level [[[$block getTech] findLayer $expected_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal ports above $expected_layer [lrange $high_pins 0 4]"

# Find the side of a port
proc port_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 edge_tolerance
  set box [$bterm getBBox]
  if {[$box yMax] >= $die_y1 - $edge_tolerance} { return north }
  if {[$box yMin] <= $die_y0 + $edge_tolerance} { return south }
  if {[$box xMin] <= $die_x0 + $edge_tolerance} { return west }
  if {[$box xMax] >= $die_x1 - $edge_tolerance} { return east }
  return inside
}
proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Check the engine
proc check_engine {} {
  global block dbu die_x0 die_y0 die_x1 die_y1 cell_area core_area macros

  # Check the utilization
  set utilization [expr {100.0 * $cell_area / $core_area}]
  check utilization [expr {abs($utilization - 62.0) <= 2.0}] \
    [format "%.1f%% of the core, planned 62 +/- 2" $utilization]

  # Check the outline
  set aspect [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  check outline [expr {abs($aspect - 2.0) <= 0.04}] \
    [format "%s x %s um, aspect %.3f, planned 2 +/- 2%%" [microns [expr {$die_x1 - $die_x0}]] \
      [microns [expr {$die_y1 - $die_y0}]] $aspect]

  # Check the port edge
  set misplaced {}
  foreach bterm [signal_ports] {
    if {[port_side $bterm] ne "north"} {
      lappend misplaced "[$bterm getName] ([port_side $bterm])"
    }
  }
  check port_edge [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off the north edge [lrange $misplaced 0 4]"

  # Check the macro columns
  # Banks and luma memories stand in columns by x. Pair k is columns 2k and 2k+1, the west one
  # mirrored (MY) and the east one upright (R0), facing each other across a channel.
  set columns {}
  set others {}
  foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {$master_name in {fakeram_256x64 fakeram_256x128}} {
      dict lappend columns [[$inst getBBox] xMin] $inst
    } else {
      lappend others $inst
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  set faults {}
  if {[llength $column_x] != 10} {
    lappend faults "[llength $column_x] columns, planned 10"
  }
  set channels {}
  for {set pair 0} {$pair < [llength $column_x] / 2} {incr pair} {
    set west [dict get $columns [lindex $column_x [expr {2 * $pair}]]]
    set east [dict get $columns [lindex $column_x [expr {2 * $pair + 1}]]]
    foreach inst $west {
      if {[$inst getOrient] ne "MY"} {
        lappend faults "[$inst getName] [$inst getOrient], planned MY"
      }
    }
    foreach inst $east {
      if {[$inst getOrient] ne "R0"} {
        lappend faults "[$inst getName] [$inst getOrient], planned R0"
      }
    }
    set channel [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]
    lappend channels [microns $channel]
    if {$channel < 10 * $dbu || $channel > 14 * $dbu} {
      lappend faults "pair $pair channel [microns $channel] um, planned about 12"
    }
  }
  check macro_pairs [expr {[llength $faults] == 0}] \
    "[llength $column_x] columns, channels $channels um [lrange $faults 0 3]"

  # Check the east stack
  set faults {}
  set band_east [lindex $column_x end]
  foreach inst $others {
    if {[$inst getOrient] ne "R0" || [[$inst getBBox] xMin] <= $band_east} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
  }
  check east_macros [expr {[llength $others] == 3 && [llength $faults] == 0}] \
    "[llength $others] line buffer and sample macros east of the band, pins west [lrange $faults 0 3]"

  # Check the keep-outs
  set bare {}
  foreach inst $macros {
    if {[$inst getHalo] eq "NULL"} {
      lappend bare [$inst getName]
    }
  }
  check keep_outs [expr {[llength $macros] == 21 && [llength $bare] == 0}] \
    "[llength $macros] macros, [llength $bare] without a halo"
}

# Check the top
proc check_top {} {
  global block dbu die_x0 die_y0 die_x1 die_y1 hard_blocks

  # Check the engine rows
  set faults {}
  set rows {}
  foreach inst $hard_blocks {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set row_y [lsort -integer [dict keys $rows]]
  if {[llength $hard_blocks] != 6 || [llength $row_y] != 2} {
    lappend faults "[llength $hard_blocks] engines in [llength $row_y] rows, planned 2 rows of 3"
  }
  foreach y $row_y orient {R0 MX} {
    foreach inst [dict get $rows $y] {
      if {[$inst getOrient] ne $orient} {
        lappend faults "[$inst getName] [$inst getOrient], planned $orient"
      }
    }
  }
  check engine_rows [expr {[llength $faults] == 0}] "south row R0, north row MX [lrange $faults 0 3]"

  # Check the channels between engines
  set gaps {}
  set faults {}
  foreach y $row_y {
    set previous ""
    foreach inst [lsort -command by_x [dict get $rows $y]] {
      if {$previous ne ""} {
        set gap [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]
        lappend gaps [microns $gap]
        if {$gap > 12 * $dbu || $gap < 0} {
          lappend faults "[$previous getName] to [$inst getName] [microns $gap] um"
        }
      }
      set previous $inst
    }
  }
  check channels [expr {[llength $faults] == 0 && [llength $gaps] == 4}] \
    "gaps $gaps um, at most 12 [lrange $faults 0 3]"

  # Find the spine and the middle engine
  set south [lindex $row_y 0]
  set north [lindex $row_y end]
  set spine_y0 [[[lindex [dict get $rows $south] 0] getBBox] yMax]
  set spine_y1 [[[lindex [dict get $rows $north] 0] getBBox] yMin]
  set middle [lindex [lsort -command by_x [dict get $rows $north]] 1]
  set middle_x0 [[$middle getBBox] xMin]
  set middle_x1 [[$middle getBBox] xMax]
  check spine [expr {$spine_y1 > $spine_y0}] "spine [microns [expr {$spine_y1 - $spine_y0}]] um high"

  # Check the port sides
  set faults {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set side [port_side $bterm]
    set box [$bterm getBBox]
    if {[string match noc_in_* $name]} {
      set ok [expr {$side eq "west" && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
    } elseif {[string match noc_out_* $name]} {
      set ok [expr {$side eq "east" && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
    } else {
      set ok [expr {$side eq "north" && [$box xMin] >= $middle_x0 && [$box xMax] <= $middle_x1}]
    }
    if {!$ok} {
      lappend faults "$name ($side)"
    }
  }
  check port_sides [expr {[llength $faults] == 0}] \
    "[llength $faults] ports off their side [lrange $faults 0 4]"

  # Check the keep-outs
  set bare {}
  foreach inst $hard_blocks {
    if {[$inst getHalo] eq "NULL"} {
      lappend bare [$inst getName]
    }
  }
  set hard_blockages 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
      incr hard_blockages
    }
  }
  check keep_outs [expr {[llength $bare] == 0 && $hard_blockages >= 4}] \
    "[llength $bare] engines without a halo, $hard_blockages channel blockages"
}
proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Find the clock port behind a clock pin
# The walk goes back through buffers, gates and dividers to the first port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return none
    }
    set next "NULL"
    foreach pin {CLK A GCLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input isInputSignal]} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next $input
          break
        }
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set net [$next getNet]
  }
  return none
}

# Find the scan loads of a net
# Repair may have put buffers on a chain net, so the search goes on through every buffer.
proc scan_loads {net chain} {
  set port_name "scan_out\[$chain\]"
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        lappend found [list port ""]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && $pin eq "scan_in\[$chain\]"} {
        lappend found [list block $inst]
      } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Follow one scan chain
proc walk_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {[llength $elements] < 200000} {
    set next [scan_loads $net $chain]
    if {[llength $next] != 1} {
      return [list "broken after [llength $elements] elements ([llength $next] successors)" $elements]
    }
    lassign [lindex $next 0] kind inst
    switch $kind {
      port {
        return [list ok $elements]
      }
      flop {
        set net [[$inst findITerm QN] getNet]
      }
      block {
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    lappend elements $inst
    if {$net eq "NULL"} {
      return [list "open after [llength $elements] elements" $elements]
    }
  }
  return [list "no end" $elements]
}

# Check the scan chains
proc check_scan {} {
  global block placed_cells
  set scan_flops 0
  set stage1_flops 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      incr scan_flops
    } elseif {[string match DFF* $master_name] && [regexp {_sync[./]stage1_q} [$inst getName]]} {
      incr stage1_flops
    }
  }
  if {$placed_cells == 0} {
    puts "SKIP scan_chains: the design is not placed, so it is not stitched yet"
    return
  }
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
      incr chain_count
    }
  }
  set expected [dict get {dpe_engine 8 dpe_top 10} [$block getName]]
  check chain_count [expr {$chain_count == $expected}] "$chain_count scan_in ports, planned $expected"

  set on_chain 0
  set faults {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [walk_chain $chain] status elements
    set roots {}
    foreach inst $elements {
      if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm core_clk]
      } else {
        set clock_pin [$inst findITerm CLK]
        incr on_chain
      }
      set root [clock_root $clock_pin]
      if {$root ni $roots} {
        lappend roots $root
      }
    }
    lappend lengths [llength $elements]
    if {$status ne "ok"} {
      lappend faults "chain $chain $status"
    } elseif {[llength $roots] != 1} {
      lappend faults "chain $chain mixes clocks $roots"
    } elseif {[$block getName] eq "dpe_top" && (($chain >= 8) != ($roots eq "noc_clk"))} {
      lappend faults "chain $chain on $roots"
    }
  }
  check scan_chains [expr {[llength $faults] == 0}] "lengths $lengths [lrange $faults 0 3]"
  check scan_cover [expr {$on_chain == $scan_flops}] \
    "$on_chain of $scan_flops scan flops on a chain, $stage1_flops synchronizer first stages left plain"
}

# Run the checks
switch $design {
  dpe_engine { check_engine }
  dpe_top { check_top }
  default { check design 0 "unknown level $design" }
}
check_scan

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
