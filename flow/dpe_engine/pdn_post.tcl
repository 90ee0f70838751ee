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

set narrow_vias [dict create]
set replaced 0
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

      # Put the narrow via in its place
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $narrow_vias $name] $x $y $shape
      incr replaced
    }
  }
}
puts "Power grid: $replaced memory bar vias narrowed to a 72 nm M4 pad"
if {$replaced == 0} {
  error "Power grid: no memory bar via found"
}
