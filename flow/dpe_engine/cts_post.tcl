# Engine clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set scene $::env(SRAM_CLOCK_SCENE)
set branch_cell $::env(SRAM_CLOCK_BUFFER)

# Time the rising clock at a pin
# The arrival is taken midway between early and late.
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Locate a pin
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Find the output and input pins of a cell
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Walk the register tree
# Only buffers with an even number of inverters above them, and no clock gate,
# can serve as taps, because a gated or inverted net would clock the SRAM
# wrongly. The root buffer's net spans the die and is left out.
set taps {}
set queue [list [list [$block findNet core_clk] 0 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set parity $inverted
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set parity [expr {!$inverted}]
    } else {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    lappend queue [list [$out getNet] $parity [expr {$depth + 1}]]
    if {!$parity && $depth >= 1} {
      lappend taps $out
    }
  }
}

# Time the taps
set tap_times {}
foreach out $taps {
  set time [rise_arrival [get_full_name [sta::db_to_sta_pin $out]] $scene]
  if {$time ne ""} {
    lappend tap_times [list $out $time]
  }
}
puts "SRAM clock: [llength $tap_times] buffer outputs of the register tree can serve as taps"
if {![llength $tap_times]} {
  error "SRAM clock: no tap found on the core_clk tree"
}

# Find the launch time of each SRAM
# The target is the mean clock arrival of the registers that drive the SRAM's
# inputs, less the lead.
set srams {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend srams $inst_name $pin_name
}
set targets {}
dict for {inst_name pin_names} $srams {
  set inst [$block findInst $inst_name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set sum 0.0
  set count 0
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set time [rise_arrival [get_full_name $pin] $scene]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "SRAM clock: no register drives $inst_name"
  }
  dict set targets $inst_name [expr {$sum / $count - $lead}]
}

# Pick the tap for an SRAM
# The latest tap that is due before the given time wins. Wire from the tap is
# taken as 0.04 ps a micron, and a far tap counts as earlier by 0.1 ps a
# micron. Taps within 60 um come first, then within 120 um, so that no branch
# loads a trunk across the die.
proc tap_distance {tap location} {
  lassign $location x y
  lassign [iterm_location $tap] tap_x tap_y
  return [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
}

proc pick_tap {tap_times latest location} {
  foreach reach {60 120} {
    set best ""
    set best_score -1e30
    foreach item $tap_times {
      lassign $item tap time
      set distance [tap_distance $tap $location]
      if {$distance > $reach || $time + 0.04 * $distance > $latest} {
        continue
      }
      set score [expr {$time - 0.1 * $distance}]
      if {$score > $best_score} {
        set best $item
        set best_score $score
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# Fall back to the earliest tap near a pin
proc earliest_tap {tap_times location} {
  set best ""
  foreach item $tap_times {
    lassign $item tap time
    if {[tap_distance $tap $location] <= 120 && ($best eq "" || $time < [lindex $best 1])} {
      set best $item
    }
  }
  return $best
}

# Buffer a branch at its SRAM
proc add_branch_buffer {load_iterms cell location dbu} {
  set buffer [insert_buffer -buffer_cell $cell \
    -load_pins [lmap iterm $load_iterms { sta::db_to_sta_pin $iterm }] \
    -location [lmap value $location { expr {double($value) / $dbu} }] \
    -buffer_name sram_clock_buf -net_name sram_clock]
  return [sta::sta_to_db_inst $buffer]
}

# Hang each SRAM on its own branch
# Each branch starts on a tap at least 20 ps ahead of its target, or on the
# earliest tap near it, with one buffer at the SRAM clock pin.
set branches {}
dict for {inst_name pin_names} $srams {
  set inst [$block findInst $inst_name]
  set clock_iterms [lmap name $pin_names { $inst findITerm $name }]
  set location [iterm_location [lindex $clock_iterms 0]]
  set target [dict get $targets $inst_name]
  set choice [pick_tap $tap_times [expr {$target - 20.0}] $location]
  if {$choice eq ""} {
    set choice [earliest_tap $tap_times $location]
  }
  lassign $choice tap time
  foreach iterm $clock_iterms {
    $iterm connect [$tap getNet]
  }
  set buffer [add_branch_buffer $clock_iterms $branch_cell $location $dbu]
  dict set branches $inst_name [list [list $buffer] $location $time]
}
estimate_parasitics -placement

# Trim each branch to its target
# A branch that is early gets one more buffer at its head. One that is late
# moves its head to an earlier tap, or loses its head buffer where no earlier
# tap is near. Each buffer adds about 10 ps at the fast corner.
proc remove_head {head} {
  set tap_net [[input_iterm $head] getNet]
  set branch_net [[output_iterm $head] getNet]
  foreach iterm [$branch_net getITerms] {
    if {[$iterm getInst] ne $head} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $branch_net
}

foreach round {1 2 3 4 5 6 7 8 9 10} {
  set changed 0
  dict for {inst_name branch} $branches {
    lassign $branch chain location tap_time
    set head [lindex $chain end]
    set inst [$block findInst $inst_name]
    set clock_iterm [$inst findITerm [lindex [dict get $srams $inst_name] 0]]
    set arrival [rise_arrival [get_full_name [sta::db_to_sta_pin $clock_iterm]] $scene]
    set target [dict get $targets $inst_name]
    if {$arrival < $target - 5.0} {
      lappend chain [add_branch_buffer [list [input_iterm $head]] $branch_cell $location $dbu]
    } elseif {$arrival > $target + 5.0} {
      lassign [pick_tap $tap_times [expr {$tap_time - ($arrival - $target)}] $location] tap time
      if {$tap ne ""} {
        set input [input_iterm $head]
        $input disconnect
        $input connect [$tap getNet]
        set tap_time $time
      } elseif {[llength $chain] > 1} {
        remove_head $head
        set chain [lrange $chain 0 end-1]
      } else {
        continue
      }
    } else {
      continue
    }
    dict set branches $inst_name [list $chain $location $tap_time]
    incr changed
  }
  puts "SRAM clock: round $round changed $changed branches"
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# Report the branches
puts [format "%-52s %9s %9s %7s" "SRAM" "target" "arrival" "lead"]
dict for {inst_name branch} $branches {
  set inst [$block findInst $inst_name]
  set clock_iterm [$inst findITerm [lindex [dict get $srams $inst_name] 0]]
  set arrival [rise_arrival [get_full_name [sta::db_to_sta_pin $clock_iterm]] $scene]
  set target [dict get $targets $inst_name]
  puts [format "%-52s %9.1f %9.1f %7.1f" $inst_name $target $arrival [expr {$target + $lead - $arrival}]]
}

# Put the clock buffers over the supply straps
# A clock buffer draws the most current of any cell, and the drop check found
# the tree's root and SRAM branch buffers at the ends of the rail segments in
# the macro channels, about a micron along an M2 rail from the nearest via
# stack. Each of those buffers within 2 um of a VDD strap's centre line is
# moved onto it, and legalization then takes it to the nearest free sites.
# The leaf buffers stay where the tree put them: in the whole sign-off of
# f703ffd, which moved them too, one port register's clock came 37.4 ps after
# the port registers' mean (at most 37.0 ps) and one flip-flop's clock pin
# reached 62.8 ps of slew at TT (at most 60 ps).
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]
set reach [expr {2 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name] || (![string match clkbuf_* $name] && ![string match sram_clock_buf* $name])} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach strap $straps {
    if {$best eq "" || abs($strap - $middle) < abs($best - $middle)} {
      set best $strap
    }
  }
  if {$best eq "" || abs($best - $middle) > $reach || abs($best - $middle) < $dbu / 4} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $best - $middle}] $y
  incr moved
}
puts "Clock buffers: $moved moved onto the VDD straps of [llength $straps] strap shapes"

# Keep the branches as built
foreach inst [$block getInsts] {
  if {[string match sram_clock_buf* [$inst getName]]} {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}

# Repair against the built tree
source [file join [file dirname [info script]] .. common cts_repair.tcl]
