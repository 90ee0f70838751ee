# Flat static drop of one supply net

set out $::env(FLAT_IR_DIR)
set net $::env(FLAT_IR_NET)
set supply $::env(FLAT_IR_SUPPLY)

# Read the flat view
foreach lef [concat $::env(FLAT_IR_LEFS) $out/probe.lef] {
  read_lef $lef
}
read_def $out/flat.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Set the kit's layer resistances
# The platform gives ohms per um of a minimum-width wire and per cut, in kilo-ohms. The solver
# wants ohms per square, so each metal's figure is scaled by its minimum width. M8, M9 and V9
# have no figure of their own and take those of the layer below.
set rc_file [open $::env(FLAT_IR_RC)]
set rc_text [read $rc_file]
close $rc_file
set ohms {}
foreach {line layer kilo_ohms} [regexp -all -inline -line {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] eq "ROUTING"} {
    dict set ohms $layer [expr {$kilo_ohms * 1000.0 * [$tech_layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } else {
    dict set ohms $layer [expr {$kilo_ohms * 1000.0}]
  }
}
set last [dict create]
foreach tech_layer [$tech getLayers] {
  set layer [$tech_layer getName]
  set type [$tech_layer getType]
  if {[dict exists $ohms $layer]} {
    dict set last $type [dict get $ohms $layer]
  } elseif {[dict exists $last $type]} {
    dict set ohms $layer [dict get $last $type]
  } else {
    continue
  }
  $tech_layer setResistance [dict get $ohms $layer]
}
puts "flat-ir: layer resistances $ohms"

# Set the supplies
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Set each instance's power
set power_file [open $out/power.tsv]
gets $power_file
set powers [dict create]
while {[gets $power_file line] >= 0} {
  lassign [split $line "\t"] name watts
  dict set powers $name $watts
}
close $power_file
set counted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $powers $plain]} {
    set_pdnsim_inst_power -inst $name -power [dict get $powers $plain]
    incr counted
  }
}
puts "flat-ir: power set on $counted of [dict size $powers] instances"
if {$counted != [dict size $powers]} {
  puts "flat-ir: error: instances of the power table are missing from the flat view"
  exit 1
}

# Solve
analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
puts "SCRIPT FINISHED"
