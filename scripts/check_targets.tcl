# Targets outside sign-off

set layout $::env(LAYOUT)
puts "targets: $layout"

# Read the layout
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $layout
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Count the results
set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc percent {part whole} {
  return [format %.2f [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]]
}

# Name classes
# A standard cell is a kit cell with logic. Taps, fillers and decaps carry
# none and are left out of every count and area.
proc is_standard_cell {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name]} {
    return 0
  }
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}
proc is_slvt {master_name} {
  return [string match *_ASAP7_75t_SL $master_name]
}

# Corrupt the loaded copy
# CORRUPT=slvt swaps every RVT inverter and buffer to SLVT, and CORRUPT=noc
# takes one stage 2 register out of noc_in_data[5]. Only the layout in memory
# changes, so the checks below must fail.
set corrupt [expr {[info exists ::env(CORRUPT)] ? $::env(CORRUPT) : ""}]
if {$corrupt eq "slvt"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)\w*_ASAP7_75t_R$} $name]} {
      set slvt [[ord::get_db] findMaster [string replace $name end end SL]]
      if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
        incr swapped
      }
    }
  }
  puts "corrupt: $swapped inverters and buffers swapped to SLVT"
}

# Find the register behind buffers and inverters
proc next_register {net} {
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^SDF|^DFF} $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        return [$iterm getInst]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && [$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
if {$corrupt eq "noc" && $design eq "dpe_top"} {
  set stage1 [next_register [[$block findBTerm {noc_in_data[5]}] getNet]]
  set stage2 [next_register [[$stage1 findITerm QN] getNet]]
  set stage2_input [[$stage2 findITerm D] getNet]
  set stage2_output [[$stage2 findITerm QN] getNet]
  foreach iterm [$stage2_output getITerms] {
    if {[$iterm getInst] ne $stage2} {
      $iterm disconnect
      $iterm connect $stage2_input
    }
  }
  puts "corrupt: [$stage2 getName] bypassed"
}

# Count the cells of this level
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![is_standard_cell $name]} {
    continue
  }
  incr cells
  if {[is_slvt $name]} {
    incr slvt_cells
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

# Check the SLVT share of this level
set slvt_limit 32.0
set share [percent $slvt_cells $cells]
check slvt_share [expr {$share <= $slvt_limit}] "$slvt_cells of $cells cells SLVT in $design, $share% against $slvt_limit%"

# Check the SLVT share of the whole block
# The engine counts six times. Its cells come from the component list of its
# own layout, which the top reads only as an abstract.
if {$design eq "dpe_top"} {
  set engine_layout $::env(ENGINE_LAYOUT)
  set engine_cells 0
  set engine_slvt 0
  set handle [open $engine_layout]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      if {[is_standard_cell $master_name]} {
        incr engine_cells
        if {[is_slvt $master_name]} {
          incr engine_slvt
        }
      }
    }
  }
  close $handle
  set engine_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpe_engine"} {
      incr engine_count
    }
  }
  set block_cells [expr {$cells + $engine_count * $engine_cells}]
  set block_slvt [expr {$slvt_cells + $engine_count * $engine_slvt}]
  set block_share [percent $block_slvt $block_cells]
  check slvt_share_block [expr {$engine_count == 6 && $block_share <= $slvt_limit}] \
    "$block_slvt of $block_cells cells SLVT with $engine_count engines of $engine_slvt in $engine_cells ([file tail $engine_layout]), $block_share% against $slvt_limit%"
}

# Report the hold buffer share
# The limit holds only after the B0 ECO, so it is checked when HOLD_LIMIT is
# set and otherwise reported.
set hold_share [percent $hold_area $cell_area]
set hold_detail "$hold_buffers hold buffers, [format %.1f $hold_area] of [format %.1f $cell_area] um2 of cell area, $hold_share%"
if {[info exists ::env(HOLD_LIMIT)]} {
  check hold_share [expr {$hold_share < $::env(HOLD_LIMIT)}] "$hold_detail against $::env(HOLD_LIMIT)%"
} else {
  puts "REPORT hold_share: $hold_detail"
}

# Sort the cells for tracing
proc cell_role {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $master_name]} { return inverter }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} { return flop }
  if {[regexp {^(ICG|DHL|DLL)} $master_name]} { return stop }
  if {[is_standard_cell $master_name]} { return gate }
  return stop
}

# Trace a NoC wire
# The walk follows every load forward, counts registers entered at D, and stops
# at a fourth register, at scan, clock and enable pins, and at macros. Each
# output port reached is returned with its register count, inversions and the
# gates passed. The last flop of a NoC chain drives scan_out through a buffer,
# so the scan outputs are not counted as ports that a wire reaches.
proc trace_wire {start_net} {
  set reached {}
  set stack [list [list $start_net 0 0 {}]]
  set seen {}
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net flops inversions gates
    set stack [lrange $stack 0 end-1]
    set key "[$net getName]/$flops/[expr {$inversions % 2}]/[llength $gates]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        lappend reached [list [$bterm getName] $flops [expr {$inversions % 2}] $gates]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set role [cell_role $master_name]
      if {$role eq "stop"} {
        continue
      }
      if {$role eq "flop"} {
        if {$pin ne "D" || $flops >= 3} {
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set next_flops $flops
        set next_inversions $inversions
        set next_gates $gates
        switch $role {
          flop {
            incr next_flops
            if {[[$output getMTerm] getName] eq "QN"} {
              incr next_inversions
            }
          }
          inverter { incr next_inversions }
          gate { lappend next_gates [regsub {_ASAP7_75t_\w+$} $master_name ""] }
        }
        lappend stack [list [$output getNet] $next_flops $next_inversions $next_gates]
      }
    }
  }
  return $reached
}

# Check the NoC register stages
# Data and user bits may pass only buffers and inverters, with an even count of
# inversions. Valid and ready pass the AND gates of the handshake and of the
# stage resets, which the link needs.
if {$design eq "dpe_top"} {
  set wires {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^noc_in_(data|user)\[(\d+)\]$} $name -> field bit]} {
      lappend wires [list $name "noc_out_${field}\[$bit\]" plain]
    }
  }
  lappend wires [list noc_in_valid noc_out_valid handshake]
  lappend wires [list noc_out_ready noc_in_ready handshake]

  set faults {}
  set handshake_gates {}
  foreach wire $wires {
    lassign $wire source target kind
    set net [[$block findBTerm $source] getNet]
    set reached [trace_wire $net]
    set arrivals [lsearch -exact -all -inline -index 0 $reached $target]
    set others [lsearch -exact -all -inline -not -index 0 $reached $target]
    set counts [lsort -unique -integer [lmap arrival $arrivals {lindex $arrival 1}]]
    if {[llength $arrivals] == 0} {
      lappend faults "$source reaches no $target within three registers"
    } elseif {$counts ne "3"} {
      lappend faults "$source reaches $target through $counts registers"
    } elseif {[llength $others] > 0} {
      lappend faults "$source also reaches [lindex $others 0 0]"
    }
    foreach arrival $arrivals {
      lassign $arrival port flops inverted gates
      if {$kind eq "plain" && [llength $gates] > 0} {
        lappend faults "$source passes [lsort -unique $gates]"
      } elseif {$kind eq "plain" && $inverted} {
        lappend faults "$source arrives inverted"
      } elseif {$kind eq "handshake"} {
        lappend handshake_gates {*}$gates
      }
    }
  }
  set wire_count [llength $wires]
  check noc_stages [expr {$wire_count == 520 && [llength $faults] == 0}] \
    "$wire_count NoC wires, [llength $faults] faults [lrange [lsort -unique $faults] 0 3]"
  puts "valid and ready pass [llength [lsort -unique $handshake_gates]] kinds of gate: [lsort -unique $handshake_gates]"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
