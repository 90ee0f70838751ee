# Top bump feed points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the M9 straps
proc m9_straps {net_name} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# Lay out the bumps
# Each rail has a bump every 45 um in both directions, and the VSS array is offset by half a
# pitch in both, so that no point of the die is far from either rail.
set pitch [expr {45 * $dbu}]
set pad [expr {16 * $dbu}]
set sources {}
foreach net {VDD VSS} offset [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
  set straps [m9_straps $net]
  set points {}
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $offset}]} {$y < [$core yMax]} {incr y $pitch} {

      # Feed each strap under the pad at four points
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set center [expr {($x0 + $x1) / 2}]
        if {abs($center - $x) > $pad / 2 || $y < $y0 || $y > $y1} {
          continue
        }
        foreach step {-6 -2 2 6} {
          set point_y [expr {$y + $step * $dbu}]
          if {$point_y >= $y0 && $point_y <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($center) / $dbu}] [expr {double($point_y) / $dbu}]]
          }
        }
      }
    }
  }
  dict set sources $net $points
  puts "Bumps: [llength $points] feed points on $net"
}

# Write the sources for sign-off
set handle [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $handle "\[power\]"
dict for {net points} $sources {
  puts $handle "sources.$net = \["
  puts $handle "  [join $points ",\n  "]"
  puts $handle "\]"
}
close $handle
