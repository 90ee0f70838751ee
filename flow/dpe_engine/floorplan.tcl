# Engine floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure the netlist
set macro_area 0.0
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN?x} [$master getName]]} {
      lappend flops $inst
    }
  }
}

# Count the scan growth
# Each flop grows to its SDFH twin after the floorplan, so the growth is taken from the LEF.
set scan_growth 0.0
foreach inst $flops {
  set master [$inst getMaster]
  regsub {^DFFHQN?x([0-9]+)} [$master getName] {SDFHx\1} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} {
    set grown [expr {double([$twin getWidth]) - [$master getWidth]}]
    set scan_growth [expr {$scan_growth + max(0.0, $grown) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Size the core
# The outline is fixed at the figures derived in the specification's floorplan section, so that a
# netlist change cannot move it. The budget below only reports the utilization it gives.
set rows 538
set sites 5420
set repair_allowance 0.08
set cell_budget [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance)}]
set margin [expr {4 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Check the macro band
set bank_master [$db findMaster fakeram_256x64]
set line_master [$db findMaster fakeregfile_64x64]
set sample_master [$db findMaster fakeram7_64x28]
set column_width [expr {double([$bank_master getWidth]) / $dbu}]
set channel 12.0
set pair_width [expr {2 * $column_width + $channel}]
set east_width [expr {double(max([$line_master getWidth], [$sample_master getWidth])) / $dbu}]
set band_width [expr {5 * $pair_width + $channel + $east_width}]
if {$band_width > $core_width} {
  error [format "Engine outline: the macro band needs %.2f um of a %.2f um core" $band_width $core_width]
}

puts [format "Engine outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "Engine outline: %d rows of %d sites, die %.3f x %.3f um, utilization with allowance %.1f%%" \
  $rows $sites $die_width $die_height [expr {100.0 * ($macro_area + $cell_budget) / ($core_width * $core_height)}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Collect the macros
proc name_indices {inst} {
  return [regexp -all -inline {[0-9]+} [$inst getName]]
}
proc by_indices {a b} {
  set x [name_indices $a]
  set y [name_indices $b]
  foreach i $x j $y {
    if {$i eq ""} { return -1 }
    if {$j eq ""} { return 1 }
    if {$i != $j} { return [expr {$i < $j ? -1 : 1}] }
  }
  return [string compare [$a getName] [$b getName]]
}
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command by_indices $found]
}
set banks [macros_of fakeram_256x64]
set lumas [macros_of fakeram_256x128]
set lines [macros_of fakeregfile_64x64]
set samples [macros_of fakeram7_64x28]
if {[llength $banks] != 16 || [llength $lumas] != 2 || [llength $lines] != 2 || [llength $samples] != 1} {
  error "Engine floorplan: expected 16 banks, 2 luma, 2 line buffer and 1 sample macro"
}

# Place the bank and luma columns
# Column c holds bank c of both sets, set 0 below set 1, and the luma memories take the east pair.
# Each pair faces its channel, the west column mirrored (MY) so that both pin edges look in.
set x0 [expr {$margin}]
set y0 [expr {$margin}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Keep two rows between stacked macros
# A pin at the top edge of the lower macro lies closer than the M4 spacing to
# the obstruction of an abutting macro, which the router cannot repair.
set stack_gap [expr {2 * $row_height}]
for {set pair 0} {$pair < 5} {incr pair} {
  set west_x [expr {$x0 + $pair * $pair_width}]
  set east_x [expr {$west_x + $column_width + $channel}]
  foreach side {west east} column_x [list $west_x $east_x] orient {MY R0} {
    set column [expr {2 * $pair + ($side eq "east")}]
    if {$pair < 4} {
      foreach set_index {0 1} {
        set inst [lindex $banks [expr {8 * $set_index + $column}]]
        place_macro -macro_name [$inst getName] -orientation $orient \
          -location [list $column_x [expr {$y0 + $set_index * ($bank_height + $stack_gap)}]]
      }
    } else {
      set inst [lindex $lumas [expr {$column - 8}]]
      place_macro -macro_name [$inst getName] -orientation $orient -location [list $column_x $y0]
    }
  }
}

# Place the line buffers and sample store
# They stand against the east edge with their pins to the west, where propagation sits.
set stack_y $y0
foreach inst [concat $lines $samples] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {$x0 + $core_width - $width}] $stack_y]
  set stack_y [expr {double([[$inst getBBox] yMax]) / $dbu + $stack_gap}]
}

# Fix the macros and give them halos
# The channels get no blockage. The bank logic belongs next to the pins, and a partial blockage of
# 50% there left them empty at placement and cost 260 ps of setup slack.
set halo [expr {int(1.0 * $dbu)}]
foreach inst [concat $banks $lumas $lines $samples] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Place the ports on the north edge
# The distributor's link enters above ingress in the west, the collector's leaves above egress in
# the east, and clock, reset and scan lie between them.
proc bus_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}
set pin_pitch 0.48
set pin_y $die_height
proc place_group {names start_x pitch y} {
  set x $start_x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
set ingress_pins [concat [bus_bits dist_valid] [bus_bits dist_last] [bus_bits dist_data*] [bus_bits dist_credit]]
set control_pins [concat [bus_bits core_rst_n] [bus_bits core_clk] [bus_bits scan_en] [bus_bits scan_mode] \
  [bus_bits scan_in*] [bus_bits scan_out*]]
set egress_pins [concat [bus_bits coll_credit] [bus_bits coll_valid] [bus_bits coll_last] [bus_bits coll_data*]]
place_group $ingress_pins [expr {0.15 * $die_width}] $pin_pitch $pin_y
place_group $control_pins [expr {0.5 * $die_width - 0.5 * $pin_pitch * [llength $control_pins]}] \
  $pin_pitch $pin_y
place_group $egress_pins [expr {0.85 * $die_width - $pin_pitch * [llength $egress_pins]}] $pin_pitch $pin_y

# Check that every port is placed
set placed [llength [concat $ingress_pins $control_pins $egress_pins]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "Engine floorplan: $placed of $ports ports placed"
}
