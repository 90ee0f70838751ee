# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the engines
set engines {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dpe_engine"} {
    lappend engines $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set engines [lmap item [lsort -dictionary -index 0 [lmap inst $engines {list [$inst getName] $inst}]] {lindex $item 1}]
if {[llength $engines] != 6} {
  error "Top floorplan: expected 6 engines, found [llength $engines]"
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]

# Size the core
# The outline is fixed at the figures derived in the specification's floorplan section, so that a
# netlist change cannot move it: three engines and two 10 um channels across, two engines and a
# spine of about 55 um up. The spine must hold the top cells, with scan and repair, at half density.
set channel 10.0
set sites 16751
set rows 1296
set margin [expr {4 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set spine_height [expr {$core_height - 2 * $engine_height}]
if {3 * $engine_width + 2 * $channel > $core_width + 0.001 || $spine_height < 50.0} {
  error [format "Top outline: engines of %.3f x %.3f um do not fit a %.3f x %.3f um core" \
    $engine_width $engine_height $core_width $core_height]
}
set cell_budget [expr {$cell_area * 1.25}]
if {$cell_budget > 0.5 * $spine_height * $core_width} {
  puts [format "Top outline: the top cells with allowance (%.1f um2) fill more than half of the spine" $cell_budget]
}
puts [format "Top outline: cells %.1f um2, engines %.3f x %.3f um, spine %.2f um, die %.3f x %.3f um" \
  $cell_area $engine_width $engine_height $spine_height $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Place the engines
# Engines 0 to 2 form the south row upright, and 3 to 5 the north row flipped (MX), so that every
# engine's ports face the spine.
set x0 $margin
set y0 $margin
set step [expr {$engine_width + ($core_width - 3 * $engine_width) / 2}]
foreach inst $engines index {0 1 2 3 4 5} {
  set column [expr {$index % 3}]
  set north [expr {$index >= 3}]
  set x [expr {$x0 + $column * $step}]
  set y [expr {$north ? $y0 + $core_height - $engine_height : $y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$north ? "MX" : "R0"}]
  $inst setPlacementStatus FIRM
}

# Keep cells out of the channels
# The channels between engines carry wires only. Each engine gets a halo of half a channel at its
# sides, which also removes the rows there, and one micron toward the spine, and every channel
# gets a hard blockage.
set halo [expr {int(1.0 * $dbu)}]
set side_halo [expr {int(0.5 * $channel * $dbu)}]
foreach inst $engines {
  odb::dbBox_create $inst $side_halo $halo $side_halo $halo
}
set south_top [expr {$y0 + $engine_height}]
set north_bottom [expr {$y0 + $core_height - $engine_height}]
foreach row_y0 [list $y0 $north_bottom] row_y1 [list $south_top [expr {$y0 + $core_height}]] {
  foreach column {1 2} {
    set left [expr {$x0 + $column * $step - ($step - $engine_width)}]
    create_blockage -region [list $left $row_y0 [expr {$x0 + $column * $step}] $row_y1]
  }
}

# Place the NoC stages
# Stage 1 stands at the west end of the spine, stage 2 in the middle and stage 3 at the east end,
# each in a region sized for its cells at half density.
proc stage_cells {stage} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "u_noc_link\[./\]u_stage$stage\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set spine_y0 [expr {$south_top + $halo / double($dbu)}]
set spine_y1 [expr {$north_bottom - $halo / double($dbu)}]
foreach stage {1 2 3} {
  set members [stage_cells $stage]
  if {[llength $members] == 0} {
    puts "Top floorplan: no cells of NoC stage $stage"
    continue
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set width [expr {max(10.0, 2.0 * $area / ($spine_y1 - $spine_y0))}]
  switch $stage {
    1 { set left [expr {$x0 + 2.0}] }
    2 { set left [expr {$x0 + 0.5 * ($core_width - $width)}] }
    3 { set left [expr {$x0 + $core_width - 2.0 - $width}] }
  }
  set region [odb::dbRegion_create $block noc_stage$stage]
  odb::dbBox_create $region [expr {int($left * $dbu)}] [expr {int($spine_y0 * $dbu)}] \
    [expr {int(($left + $width) * $dbu)}] [expr {int($spine_y1 * $dbu)}]
  set group [odb::dbGroup_create $region noc_stage$stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Top floorplan: NoC stage %d, %d cells in %.1f um from x %.1f" $stage [llength $members] $width $left]
}

# Collect the ports
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}
proc place_row {names layers x y dx dy} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr {$x + $index * $dx}] [expr {$y + $index * $dy}]]
    incr index
  }
}

# Place the NoC ports
# The link enters on the west edge and leaves on the east edge, within the spine, on M4 and M6 in
# turn so that neighbouring pins keep two tracks apart.
set noc_in [ports_matching {noc_in_*}]
set noc_out [ports_matching {noc_out_*}]
set spine_margin 2.0
set pitch_in [expr {($spine_y1 - $spine_y0 - 2 * $spine_margin) / max(1, [llength $noc_in])}]
set pitch_out [expr {($spine_y1 - $spine_y0 - 2 * $spine_margin) / max(1, [llength $noc_out])}]
place_row $noc_in {M4 M6} 0 [expr {$spine_y0 + $spine_margin}] 0 $pitch_in
place_row $noc_out {M4 M6} $die_width [expr {$spine_y0 + $spine_margin}] 0 $pitch_out

# Place the north ports
# Every other port stands on the north edge above the middle engine and reaches the spine on M7
# over it. The input stream comes first from the west, the output stream last.
set north_ports [concat \
  [ports_matching {s_axis_*}] \
  [ports_matching {s_axil_* irq axil_clk_out}] \
  [ports_matching {core_clk noc_clk core_rst_n axil_rst_n noc_rst_n}] \
  [ports_matching {scan_*}] \
  [ports_matching {m_axis_*}]]
set middle_x0 [expr {$x0 + $step + 2.0}]
set north_pitch [expr {($engine_width - 4.0) / max(1, [llength $north_ports])}]
place_row $north_ports {M7} $middle_x0 $die_height $north_pitch 0

# Check that every port is placed
set placed [expr {[llength $noc_in] + [llength $noc_out] + [llength $north_ports]}]
set ports [llength [ports_matching *]]
if {$placed != $ports} {
  error "Top floorplan: $placed of $ports ports placed"
}
