# Engine power grid, memory bar vias

# Narrow the M4 pads on the memory bars
# The grid sizes a via's M4 pad to its crossing with the 96 nm memory bar, and 96 nm is an even
# multiple of the 24 nm M4 width, which the kit's deck forbids (M4.W.3). The memories' own layouts
# are empty, so the pad stands alone in the GDS. Each such via is replaced by one with a 72 nm pad
# centred on the bar and one row of cuts, which stays inside the bar.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set bar_height [expr {round(0.096 * $dbu)}]
set pad_half [expr {round(0.036 * $dbu)}]
set cut_half [expr {round(0.012 * $dbu)}]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]

# The ends of the memory bars
# A strap that crosses the end of a bar got a via whose pad reached the
# bar's end, where the router's wire to the memory pin beside it runs 24 nm
# away, and the deck wants 40 nm there (M4.S.2, 46 markers in the top's
# sign-off of f703ffd). The pad of such a via stops BAR_END_CLEARANCE short
# of the bar's end, and a cut that the shorter pad no longer covers is left
# out.
set bar_clearance [expr {round($::env(BAR_END_CLEARANCE) * $dbu)}]
set ::macro_bars {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set width [$master getWidth]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m4} {
          continue
        }
        if {$mirrored} {
          set x0 [expr {[$box xMin] + $width - [$geometry xMax]}]
          set x1 [expr {[$box xMin] + $width - [$geometry xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$geometry xMin]}]
          set x1 [expr {[$box xMin] + [$geometry xMax]}]
        }
        lappend ::macro_bars [list $x0 $x1 [$box yMin] [$box yMax]]
      }
    }
  }
}

# The bar under a point, as its x range
proc bar_at {x y} {
  foreach bar $::macro_bars {
    lassign $bar x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [list $x0 $x1]
    }
  }
  return ""
}

set narrow_vias [dict create]
set replaced 0
set trimmed 0
set dropped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set bar_vias {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        continue
      }
      set pad {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4 && [$box yMax] - [$box yMin] == $bar_height} {
          set pad $box
        }
      }
      if {$pad ne ""} {
        lappend bar_vias $sbox
      }
    }

    foreach sbox $bar_vias {
      set via [$sbox getBlockVia]
      set name [$via getName]

      # Make the narrow via once for each grid via
      if {![dict exists $narrow_vias $name]} {
        set narrow [odb::dbVia_create $block ${name}_pad72]
        set cut_columns {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq $m4} {
            odb::dbBox_create $narrow $m4 [$box xMin] -$pad_half [$box xMax] $pad_half
          } elseif {$layer eq $m5} {
            odb::dbBox_create $narrow $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          } elseif {$layer eq $v4} {
            set column [list [$box xMin] [$box xMax]]
            if {[lsearch -exact $cut_columns $column] < 0} {
              lappend cut_columns $column
            }
          }
        }
        foreach column $cut_columns {
          odb::dbBox_create $narrow $v4 [lindex $column 0] -$cut_half [lindex $column 1] $cut_half
        }
        dict set narrow_vias $name $narrow
      }

      # Stop the pad short of the bar's end
      lassign [$sbox getViaXY] x y
      set narrow [dict get $narrow_vias $name]
      set bar [bar_at $x $y]
      if {$bar ne ""} {
        set low [expr {[lindex $bar 0] + $bar_clearance - $x}]
        set high [expr {[lindex $bar 1] - $bar_clearance - $x}]
        set pad_box ""
        foreach box [$narrow getBoxes] {
          if {[$box getTechLayer] eq $m4} {
            set pad_box $box
          }
        }
        if {[$pad_box xMin] < $low || [$pad_box xMax] > $high} {
          set key "$name,$low,$high"
          if {![dict exists $narrow_vias $key]} {
            set pad_low [expr {max([$pad_box xMin], $low)}]
            set pad_high [expr {min([$pad_box xMax], $high)}]
            set cuts {}
            foreach box [$narrow getBoxes] {
              if {[$box getTechLayer] eq $v4 && [$box xMin] >= $pad_low && [$box xMax] <= $pad_high} {
                lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              }
            }
            set trim NULL
            if {[llength $cuts]} {
              set trim [odb::dbVia_create $block ${name}_pad72_end[dict size $narrow_vias]]
              foreach box [$narrow getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq $m4} {
                  odb::dbBox_create $trim $m4 $pad_low [$box yMin] $pad_high [$box yMax]
                } elseif {$layer eq $m5} {
                  odb::dbBox_create $trim $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
              }
              foreach cut $cuts {
                odb::dbBox_create $trim $v4 {*}$cut
              }
            }
            dict set narrow_vias $key $trim
          }
          set narrow [dict get $narrow_vias $key]
          incr trimmed
        }
      }

      # Put the narrow via in its place
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      if {$narrow ne "NULL"} {
        odb::dbSBox_create $swire $narrow $x $y $shape
      } else {
        incr dropped
      }
      incr replaced
    }
  }
}
puts "Power grid: $replaced memory bar vias narrowed to a 72 nm M4 pad, $trimmed of them short of a bar's end, $dropped of those without a cut left out"
if {$replaced == 0} {
  error "Power grid: no memory bar via found"
}
