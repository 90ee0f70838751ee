# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "Scan swap: no scan_en net"
}

# Swap the flops
# SDFH has QN only. A flop with Q gets an inverter behind its QN, so the netlist keeps its function.
# Synchronizer first stages (stage1_q of each *_sync instance) keep their plain flops, because no
# chain may end on or pass through them. Pipeline registers named stage1 are swapped as usual.
set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> has_qn drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {_sync[./]stage1_q} $name]} {
    incr kept
    continue
  }

  # Pick the twin of the same drive and Vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    set twin [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }

  # Record the flop's nets
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # Replace it under its own name and in its own placement group
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach pin {D CLK} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$has_qn eq "N"} {
    if {[dict exists $nets QN]} {
      [$scan_flop findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inverse [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${name}_q_inv"]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $inverted with an output inverter, $kept synchronizer first stages kept"
