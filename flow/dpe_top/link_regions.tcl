# Link stage and stream port regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the cells of a name pattern
proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Fence cells into one box, in microns
proc fence {name cells x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Link regions: %s, %d cells in %.1f to %.1f by %.1f to %.1f um" \
    $name [llength $cells] $x0 $x1 $y0 $y1]
}

# Span of an engine's pins along x, in microns
proc pin_span {inst patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 1e9
  set x1 -1e9
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
        set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
      }
    }
  }
  return [list $x0 $x1]
}

# Place each link stage beside its engine's pins
# The registers of a link stand in a band 6 um deep along the engine edge that
# faces the spine, under the link's own pins, so that the hop into the engine
# is short and the long hop along the spine runs between two registers.
set depth 6.0
set gap 1.5
foreach index {0 1 2 3 4 5} {
  set engine [$block findInst u_engine$index]
  set box [$engine getBBox]
  set north [expr {$index >= 3}]
  if {$north} {
    set y1 [expr {double([$box yMin]) / $dbu - $gap}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {double([$box yMax]) / $dbu + $gap}]
    set y1 [expr {$y0 + $depth}]
  }
  foreach side {dist coll} {
    lassign [pin_span $engine [list ${side}_*]] x0 x1
    set cells [concat [cells_matching "u_link$index.${side}_*"] [cells_matching "u_link$index.u_${side}_gate*"]]
    fence link${index}_$side $cells [expr {$x0 - 4.0}] $y0 [expr {$x1 + 4.0}] $y1
  }
}

# Span of the ports of a name pattern along x, in microns
proc port_span {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 1e9
  set x1 -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
      set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
    }
  }
  return [list $x0 $x1]
}

# Place the stream registers under their ports
# The ports stand on the north edge above the middle engine, so the registers
# go to the north side of the spine under the same span, below the band of the
# north links. The input registers take the ports alone, and the stagger
# registers that lower s_axis_dest_ready go with them. The output registers
# take the reset stage that lowers m_axis_tvalid.
set north_engine [$block findInst u_engine4]
set y1 [expr {double([[$north_engine getBBox] yMin]) / $dbu - 2.0 * $gap - $depth}]
set y0 [expr {$y1 - 2.0 * $depth}]

lassign [port_span m_axis_*] x0 x1
set stream_out [concat \
  [cells_matching "u_collector.m_axis_t*"] \
  [cells_matching "u_clk_rst.core_out_q*"] \
  [cells_matching "u_clk_rst.u_core_out_bypass*"]]
fence stream_out $stream_out $x0 $y0 $x1 $y1

set stream_in [concat \
  [cells_matching "u_distributor.in_*"] \
  [cells_matching "u_distributor.stored_*"] \
  [cells_matching "u_distributor.u_in_gate*"] \
  [cells_matching "u_distributor.timer_q*"] \
  [cells_matching "u_distributor.engine*.later.*"]]
lassign [port_span s_axis_*] x0 x1
fence stream_in $stream_in $x0 $y0 $x1 $y1
