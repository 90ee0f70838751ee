# Engine clock insertion at its boundary

# Time the routed engine at one corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "Boundary insertion: no parasitics at $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]

# Find the registers on port paths
# The clock, reset and test ports are left out, because no data path starts
# or ends at them.
set boundary [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {clk|rst|scan|test} [get_full_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      dict set boundary [get_full_name $clock_pin] $clock_pin
    }
  }
}

# Average the rising arrivals
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF" && abs($value) < 1e6} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {!$count} {
    error "Boundary insertion: no arrival on [llength $pins] clock pins"
  }
  return [list [expr {$sum / $count}] $count]
}
lassign [mean_arrival [dict values $boundary]] boundary_mean boundary_count
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
lassign [mean_arrival $registers] all_mean all_count
set port_pin [get_ports core_clk]
puts [format "Boundary insertion at %s: %.2f ps over %d port registers, %.2f ps over all %d registers" \
  $corner $boundary_mean $boundary_count $all_mean $all_count]
set handle [open $::env(RESULTS_DIR)/boundary_insertion_$corner.txt w]
puts $handle [format "%s %.3f %d %.3f %d" $corner $boundary_mean $boundary_count $all_mean $all_count]
close $handle
