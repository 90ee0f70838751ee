# Top clock tree completion

set block [ord::get_db_block]

# Mean rising arrival over pins, at one corner
proc mean_arrival {pins clock scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    return "-"
  }
  return [format %.1f [expr {$sum / $count}]]
}

proc register_clock_pins {pattern clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Report the engines against the top registers
# The tree counts each engine's own insertion delay from its timing view, so
# an engine pin is due earlier than the top registers by that delay.
foreach scene {slow fast} {
  puts "Clock tree at $scene: core_clk top registers [mean_arrival [all_registers -clock_pins -rise_clock [get_clocks core_clk]] core_clk $scene] ps"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/core_clk]
      puts "Clock tree at $scene: [$inst getName]/core_clk [mean_arrival $pin core_clk $scene] ps"
    }
  }
  puts "Clock tree at $scene: axil_clk registers [mean_arrival [all_registers -clock_pins -rise_clock [get_clocks axil_clk]] axil_clk $scene] ps,\
    axil_clk_out [mean_arrival [get_ports axil_clk_out] {[^ ]+} $scene] ps"
  foreach stage {1 2 3} {
    set pins [register_clock_pins "u_noc_link\[./\]u_stage$stage\[./\]" noc_clk]
    puts "Clock tree at $scene: noc_clk stage $stage [mean_arrival $pins noc_clk $scene] ps over [llength $pins] registers"
  }
}

# Tie each constant output at its port
# Synthesis gives all four AXI response outputs one tie cell, whose wire to
# the ports alone broke the slew limit. Each port gets a tie cell of its own
# next to its pin, and the old one goes once it drives nothing.
set core [$block getCoreArea]
set tie_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set tie NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq "NULL"} {
    continue
  }
  set cell [odb::dbInst_create $block [[$tie getInst] getMaster] "constant_output_tie_$tie_index"]
  set port_net [odb::dbNet_create $block "constant_output_$tie_index"]
  $bterm disconnect
  $bterm connect $port_net
  [$cell findITerm [[$tie getMTerm] getName]] connect $port_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set old_tie [$tie getInst]
    $tie disconnect
    odb::dbInst_destroy $old_tie
    odb::dbNet_destroy $net
  }
  puts "Constant output [$bterm getName]: tie cell [$cell getName] at the port"
  incr tie_index
}
global_connect

# Follow the tree with the scan chains
source [file join [file dirname [info script]] scan_restitch.tcl]

# Repair against the built tree
source [file join [file dirname [info script]] .. common cts_repair.tcl]

# Pad hold from the divided clock into core_clk
# With both corners loaded, axil_clk keeps the slow corner's latency up to its
# divider at the fast corner too, so every path that axil_clk launches into
# core_clk reads about 40 ps better than sign-off's fast corner, one corner a
# session, reads it. Repair those paths once more against 50 ps of extra hold
# uncertainty, set here only and not in the SDC.
set_clock_uncertainty -hold 55 -from [get_clocks axil_clk] -to [get_clocks core_clk]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_clock_uncertainty -hold 5 -from [get_clocks axil_clk] -to [get_clocks core_clk]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
