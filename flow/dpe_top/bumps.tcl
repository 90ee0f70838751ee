# Top bump feed points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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
# Each rail has a bump every 45 um in both directions from the die's corner, and the VSS array
# is offset by half a pitch in both, so that no point of the die is far from either rail. A rail
# that ends more than half a pitch from the east or west edge gets a column at that edge.
# Neighbouring bumps of the two rails then stand about 32 um apart. The specification gives the
# pitch but no pad size, so each pad is taken as 16 um square, about half that distance.
set pitch [expr {45 * $dbu}]
set pad [expr {16 * $dbu}]
set sources {}
foreach net {VDD VSS} offset [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
  set straps [m9_straps $net]

  # Centre each column of pads between two straps of its net
  # The strap pitch divides the bump pitch, so every column moves by the same few microns. Left on
  # the plain grid, the VSS pads covered one strap and only the edge of the next.
  set centres {}
  foreach strap $straps {
    lappend centres [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
  }
  set centres [lsort -integer -unique $centres]
  # A rail whose array ends more than half a pitch from a die edge gets one
  # more column a quarter pitch in from that edge. On the plain grid the last
  # VDD column stood 40 um from the east edge, and the flat drop analysis of
  # f703ffd found most of the VDD drop beyond it.
  set grid_x {}
  for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x $pitch} {
    lappend grid_x $x
  }
  if {[lindex $grid_x 0] - [$die xMin] > $pitch / 2} {
    set grid_x [linsert $grid_x 0 [expr {[$die xMin] + $pitch / 4}]]
  }
  if {[$die xMax] - [lindex $grid_x end] > $pitch / 2} {
    lappend grid_x [expr {[$die xMax] - $pitch / 4}]
  }
  set columns {}
  foreach x $grid_x {
    set best ""
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      set middle [expr {($left + $right) / 2}]
      if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
        set best $middle
      }
    }
    lappend columns $best
  }

  set points {}
  set bumps 0
  foreach x $columns {
    for {set y [expr {[$die yMin] + $offset}]} {$y < [$die yMax]} {incr y $pitch} {
      incr bumps
      set pad_x0 [expr {$x - $pad / 2}]
      set pad_x1 [expr {$x + $pad / 2}]
      set pad_y0 [expr {$y - $pad / 2}]
      set pad_y1 [expr {$y + $pad / 2}]

      # Feed every strap under the pad over the length that the pad covers
      # The points stand one strap width apart, so that the whole covered piece of each strap is fed
      # and not only a point near the bump's centre.
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set cover_x0 [expr {max($x0, $pad_x0)}]
        set cover_x1 [expr {min($x1, $pad_x1)}]
        set cover_y0 [expr {max($y0, $pad_y0)}]
        set cover_y1 [expr {min($y1, $pad_y1)}]
        if {$cover_x0 >= $cover_x1 || $cover_y0 >= $cover_y1} {
          continue
        }
        set point_x [expr {($cover_x0 + $cover_x1) / 2.0}]
        set count [expr {max(1, ($cover_y1 - $cover_y0) / ($x1 - $x0))}]
        set step [expr {double($cover_y1 - $cover_y0) / $count}]
        for {set i 0} {$i < $count} {incr i} {
          set point_y [expr {$cover_y0 + ($i + 0.5) * $step}]
          lappend points [format {["M9", %.3f, %.3f]} [expr {$point_x / $dbu}] [expr {$point_y / $dbu}]]
        }
      }
    }
  }
  dict set sources $net $points
  puts "Bumps: $bumps pads and [llength $points] feed points on $net"
}

# Write the sources for sign-off
set handle [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $handle "# Top bump feed points, written by flow/dpe_top/bumps.tcl"
puts $handle "\[power\]"
dict for {net points} $sources {
  puts $handle "sources.$net = \["
  puts $handle "  [join $points ",\n  "]"
  puts $handle "\]"
}
close $handle
