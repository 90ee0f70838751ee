# Top global routing preparation

source [file join [file dirname [info script]] .. common route_pre.tcl]

# Widen the north port wires
# The stream and AXI4-Lite pins stand on the north edge about 150 um from
# their spine cells, over the north middle engine, where no buffer can stand.
# At M7's own width such a wire reached 182 ps of slew at SS. Every signal
# net of a north edge port gets three times the M7 width, which cuts the
# wire's resistance to a third, at the layer's own spacing. Three widths keep
# the width an odd multiple of the layer's own, as the kit's rules ask.
create_ndr -name north_port -width {M7 0.096}
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set widened 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {clk} [$bterm getName]]} {
    continue
  }
  if {[[$bterm getBBox] yMax] < $die_top} {
    continue
  }
  assign_ndr -ndr north_port -net [$net getName]
  incr widened
}
puts "North ports: $widened nets routed at three times the M7 width"
if {$widened == 0} {
  error "North ports: no signal net found on the north edge"
}
