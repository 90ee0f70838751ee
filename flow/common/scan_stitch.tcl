# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the chains
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chain_count
  }
}
if {$chain_count == 0} {
  error "Scan stitch: no scan_in ports"
}

# Split the scan flops by clock
# noc_clk flops get chains of their own, so that no chain crosses between the clocks.
set noc_chain_count 2
set noc_names {}
if {[llength [get_clocks -quiet noc_clk]] > 0} {
  foreach register [all_registers -clock [get_clocks noc_clk]] {
    dict set noc_names [[sta::sta_to_db_inst $register] getName] 1
  }
}
set core_flops {}
set noc_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $noc_names [$inst getName]]} {
    lappend noc_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Find the hardened blocks
set blocks_with_chains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    lappend blocks_with_chains $inst
  }
}

# Order by location
# Items are cut into bands of the given height, and each band is walked in the opposite
# direction to the one before, which keeps chain wires short.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {insts band} {
  set bottom ""
  foreach inst $insts {
    set y [lindex [center_of $inst] 1]
    if {$bottom eq "" || $y < $bottom} {
      set bottom $y
    }
  }
  set keyed {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    set row [expr {($y - $bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
proc split_by_x {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [center_of $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set groups {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}
proc group_width {insts} {
  set low ""
  set high ""
  foreach inst $insts {
    set x [lindex [center_of $inst] 0]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  return [expr {$low eq "" ? 0 : $high - $low}]
}

# Assign the chains
set core_chain_count $chain_count
if {[llength $noc_flops] > 0} {
  set core_chain_count [expr {$chain_count - $noc_chain_count}]
}
set chains {}
set index 0
foreach group [split_by_x $core_flops $core_chain_count] {
  set band [expr {max(5 * $dbu, [group_width $group] / 4)}]
  dict set chains $index [serpentine $group $band]
  incr index
}
if {[llength $noc_flops] > 0} {
  foreach group [split_by_x $noc_flops $noc_chain_count] {
    set band [expr {max(5 * $dbu, [group_width $group] / 4)}]
    dict set chains $index [serpentine $group $band]
    incr index
  }
}

# Follow the engines' own chain
# The RTL runs chains 0 to 7 from scan_in through every engine in order to
# scan_out. The stitch keeps that path up to the last engine, so each engine
# scan_in pin keeps its RTL driver, and adds the top's own flops after it.
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc next_block {net chain} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
        return $inst
      }
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return NULL
}
proc engine_path {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set path {}
  while {$net ne "NULL"} {
    set hard_block [next_block $net $chain]
    if {$hard_block eq "NULL" || $hard_block in $path} {
      break
    }
    lappend path $hard_block
    set net [[$hard_block findITerm "scan_out\[$chain\]"] getNet]
  }
  return $path
}

# Drop a net that nothing uses any more
proc drop_if_empty {net} {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Remove a constant driver that drives nothing
# The netlist ties each scan output low, often through a buffer behind a tie cell.
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set master_name [[$inst getMaster] getName]
  if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
    return
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        $driver disconnect
        remove_unloaded [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Stitch each chain
# The chain file lists every element in shift order, for the shift test.
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tkind\tinstance\tclock"
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output_port getNet]
  set clock [expr {$chain < $core_chain_count ? "core_clk" : "noc_clk"}]
  set flops [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
  set hard_blocks {}
  if {$chain < $core_chain_count && [llength $blocks_with_chains] > 0} {
    set hard_blocks [engine_path $chain]
    if {[llength $hard_blocks] != [llength $blocks_with_chains]} {
      error "Scan stitch: chain $chain passes [llength $hard_blocks] of [llength $blocks_with_chains] engines"
    }
  }

  # Free the scan output port
  # The tied-off outputs can share one constant net after buffer removal, so each port gets a net
  # of its own and the old driver goes once nothing else uses it.
  set old_net $output_net
  set output_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $output_port connect $output_net

  # Rename the old net if it keeps other loads
  # A netlist written from the layout would join a net that still bears the
  # port's name to the port, and with it every load that the net keeps.
  if {[$old_net getName] eq [$output_port getName]} {
    $old_net rename "scan_chain_${chain}_tie"
  }
  set old_loads [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isOutputSignal}] 1]
  if {[llength [$old_net getBTerms]] == 0 && [llength $old_loads] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        remove_unloaded [$iterm getInst]
      }
    }
    drop_if_empty $old_net
  }

  # Start after the last engine
  set previous $input_net
  if {[llength $hard_blocks] > 0} {
    set tail [[lindex $hard_blocks end] findITerm "scan_out\[$chain\]"]
    set previous [$tail getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[[lindex $hard_blocks end] getName]"]
      $tail connect $previous
    }
    set entry [box_center [$tail getBBox]]
  }
  set position 0
  foreach hard_block $hard_blocks {
    puts $order_file "$chain\t$position\tblock\t[$hard_block getName]\t$clock"
    incr position
  }

  # Walk the flops toward scan_out
  if {[llength $hard_blocks] > 0 && [llength $flops] > 1} {
    set exit [box_center [$output_port getBBox]]
    set forward [expr {[distance $entry [center_of [lindex $flops 0]]] + [distance $exit [center_of [lindex $flops end]]]}]
    set backward [expr {[distance $entry [center_of [lindex $flops end]]] + [distance $exit [center_of [lindex $flops 0]]]}]
    if {$backward < $forward} {
      set flops [lreverse $flops]
    }
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
    puts $order_file "$chain\t$position\tflop\t[$flop getName]\t$clock"
    incr position
  }

  # Drive the scan output port
  if {[llength $flops] > 0} {
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $output_net
    lassign [center_of [lindex $flops end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  } elseif {[llength $hard_blocks] > 0} {
    $tail disconnect
    drop_if_empty $previous
    $tail connect $output_net
  }
  puts "Scan stitch: chain $chain has $position elements on $clock"
}
close $order_file

# Build the scan enable tree
# Leaves take up to 24 SE pins in chain order, and each upper level joins up to 24 buffers by
# location, so no net in the tree drives more than 24 loads.
proc buffer_level {loads level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set drivers {}
  set fanout 24
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [center_of [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}
set scan_enable [$block findNet scan_en]
set loads {}
dict for {chain flops} $chains {
  foreach flop $flops {
    lappend loads [$flop findITerm SE]
  }
}
set level 0
while {[llength $loads] > 24} {
  set loads [buffer_level $loads $level]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [center_of [$iterm getInst]] 0] $iterm]
  }
  set loads {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend loads [lindex $item 1]
  }
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
puts "Scan stitch: scan_en tree of $level levels"

# Connect the new cells' supplies
global_connect
