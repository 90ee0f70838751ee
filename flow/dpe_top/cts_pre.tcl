# Top clock tree preparation

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Put the forwarded clock's driver below its port
# axil_clk_out leaves on the north edge over the middle engine. Its port
# buffer was placed in the spine about 140 um to the side of the port, so in
# the whole sign-off of f703ffd its wire ran about 290 um and the port's slew
# was 259.2 ps at SS. The buffer goes to the spine's north edge straight below
# the port, sized up, before the tree is built, so that the tree ends there and
# only the run over the engine is left to the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm axil_clk_out]
set driver NULL
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "NULL"} {
  error "Forwarded clock: nothing drives axil_clk_out"
}
set spine_top ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > [[$block getDieArea] yMax] / 2} {
    if {$spine_top eq "" || [$box yMin] < $spine_top} {
      set spine_top [$box yMin]
    }
  }
}
if {$spine_top eq ""} {
  error "Forwarded clock: no engine in the north row"
}
set master [[ord::get_db] findMaster $::env(FORWARD_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  error "Forwarded clock: no cell $::env(FORWARD_CLOCK_BUFFER)"
}
$driver swapMaster $master
set port_box [$port getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [$master getWidth] / 2}]
set y [expr {$spine_top - 2 * $dbu - [$master getHeight]}]
$driver setLocation $x $y
$driver setPlacementStatus PLACED
set_dont_touch [sta::db_to_sta_inst $driver]
puts [format "Forwarded clock: %s as %s at (%.2f, %.2f) um, below the port" \
  [$driver getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
