# Flat timing of the top

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set corrupt [expr {[info exists ::env(FLAT_CORRUPT)] ? $::env(FLAT_CORRUPT) : ""}]
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "a0"}]
switch -- $revision {
  a0 {
    set level dpe_top
    set flow_dir final_flow
  }
  b0 {
    set level dpe_top_b0
    set flow_dir eco_flow
  }
  default {
    puts "ERROR flat timing: no revision $revision"
    exit 1
  }
}
set engine_dir [string map {dpe_top dpe_engine} build/$level]
set top_dir build/$level
set engine_count 6
file mkdir $out_dir
puts "flat timing: $revision, $mode at $corner into $out_dir"

# Collect the figures
# Each figure is one summary line. A failed figure fails the run at the end.
set summary {}
set failures {}
proc figure {name value bound ok} {
  global summary failures
  set state [expr {$ok ? "ok" : "FAIL"}]
  set line [format "%-28s %10s  %-4s  %s" $name $value $state $bound]
  lappend summary $line
  puts $line
  if {!$ok} {
    lappend failures $name
  }
}
proc stop {message} {
  puts "ERROR flat timing: $message"
  exit 1
}
proc need_file {path} {
  if {![file readable $path]} {
    stop "missing $path"
  }
  return $path
}

# Read the kit and macro Liberty of the corner
# The files are the ones that the flow lists for RVT, LVT and SLVT.
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${corner_tag}_nldm_211120.lib.gz SEQ_${vt}_${corner_tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] {
    read_liberty [need_file $lib_dir/asap7sc7p5t_$name]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty [need_file $lib_dir/$macro.lib]
}

# Read both netlists as one design
# The engine is a module of the top here, not the abstract view.
read_verilog [need_file $engine_dir/final.v]
read_verilog [need_file $top_dir/final.v]
if {![link_design dpe_top]} {
  stop "dpe_top did not link"
}
set engine_cells [get_cells -quiet u_engine*]
if {[llength $engine_cells] != $engine_count} {
  stop "[llength $engine_cells] engine instances"
}
foreach cell $engine_cells {
  if {[get_property $cell is_hierarchical] != 1} {
    stop "[get_full_name $cell] is a leaf, not the engine module"
  }
}

# Read the parasitics
# FLAT_CORRUPT=spef leaves out the last engine, so the annotation check below must fail.
read_spef [need_file $top_dir/$flow_dir/results/asap7/dpe_top/base/6_final.spef]
set engine_spef [need_file $engine_dir/$flow_dir/results/asap7/dpe_engine/base/6_final.spef]
for {set index 0} {$index < $engine_count} {incr index} {
  if {$corrupt eq "spef" && $index == $engine_count - 1} {
    puts "corrupt: no parasitics for u_engine$index"
    continue
  }
  read_spef -path u_engine$index $engine_spef
}

# Cut the clock at each engine's entry while the mode is read
# The top's sign-off reads every engine as a macro, so the SDC's port delays
# count from the mean clock arrival at the top's own registers. Here the
# engines' registers would outnumber them three to one and move that reference
# about 50 ps early at SS and 30 ps at FF, so the engines' first clock cells
# are cut until the port delays are set.
set engine_clock_cells {}
foreach cell $engine_cells {
  set engine [get_full_name $cell]
  foreach pin [get_pins -quiet -of_objects [get_nets $engine/core_clk] -filter "direction==input"] {
    set load [get_cells -of_objects $pin]
    if {[string match $engine/* [get_full_name $load]]} {
      lappend engine_clock_cells $load
    }
  }
}
if {[llength $engine_clock_cells] < $engine_count} {
  stop "[llength $engine_clock_cells] clock cells at the engines' core_clk pins"
}
set_disable_timing $engine_clock_cells

# Count port delays from the mean clock arrival
# The SDC ties each port delay to the register nearest the mean, and the
# two timers take that register's clock from opposite ends of the derate at
# an output's setup: on the release layout the layout tool took the early
# arrival and OpenSTA the late one, 63 ps apart at SS. The budgets count from
# the mean, so a delay with a reference pin is set here against the mean as
# a number, which both timers read alike.
set port_means {}
proc port_delay_at_mean {command args} {
  global port_means
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [uplevel 1 [list ::flat::$command {*}$args]]
  }
  set args [lreplace $args $at [expr {$at + 1}]]
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {![dict exists $port_means $clock]} {
    dict set port_means $clock [mean_clock_arrival $clock]
  }
  set mean [dict get $port_means $clock]

  # Find the delay, the first word that is neither an option nor its value
  set words {}
  set skip 0
  foreach word $args {
    if {$skip} {
      set skip 0
      lappend words $word
      continue
    }
    if {$word in {-clock -reference_pin}} {
      set skip 1
      lappend words $word
      continue
    }
    if {![info exists delay] && [string is double -strict $word]} {
      set delay $word
      set word [expr {$command eq "set_input_delay" ? $word + $mean : $word - $mean}]
    }
    lappend words $word
  }
  if {![info exists delay]} {
    stop "no delay in $command $args"
  }
  return [uplevel 1 [list ::flat::$command {*}$words]]
}
namespace eval ::flat {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::flat::$command
  interp alias {} ::$command {} port_delay_at_mean $command
}

# Read the mode
set ::clock_tree_built 1
read_sdc [need_file constraints/$level.$mode.sdc]
foreach command {set_input_delay set_output_delay} {
  interp alias {} ::$command {}
  rename ::flat::$command ::$command
}
if {![dict size $port_means]} {
  stop "no port delay with a reference pin in the SDC"
}
set_propagated_clock [all_clocks]
unset_disable_timing $engine_clock_cells
dict for {clock mean} $port_means {
  puts [format "port delays of %s set against its mean clock arrival, %.1f ps" $clock $mean]
}
puts "port delays set with the clock cut at [llength $engine_clock_cells] engine clock cells"

# Apply the timer's own settings
# The file is named by the tool's make include, so that this run times the
# gates as sign-off does.
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
  source [need_file $::env(TIMING_SETTINGS)]
}

# Check the annotation
# A driver whose net reaches no other pin or port has nothing to annotate. The
# repair leaves some of these behind, so they are listed but not counted.
set annotation_bound 10
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  stop "no parasitic annotation report"
}
set unannotated 0
set unloaded 0
set handle [open $out_dir/unannotated.txt w]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    puts $name
    continue
  }
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  # sta's get_nets takes no port in -of_objects; a port's net has its name
  set net ""
  if {$pin ne "" && [catch {get_nets -quiet -of_objects $pin} net]} {
    set net [get_nets -quiet $name]
  }
  set others 0
  if {$net ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0 || $net eq ""} {
    incr unannotated
    puts $handle "loaded $name"
  } else {
    incr unloaded
    puts $handle "unloaded $name"
  }
}
close $handle
puts "$listed unannotated drivers, $unloaded of them with no load"
figure unannotated_drivers $unannotated "at most $annotation_bound with a load" [expr {$unannotated <= $annotation_bound}]

# Report the worst paths
# Setup is judged at SS and hold at FF, unless signoff/pending lists the top's slack.
set pending [expr {![catch {exec grep -q "^$level:slack" signoff/pending}]}]
set path_kind [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $path_kind]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_kind]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $path_kind]]
set other_kind [dict get {max min min max} $path_kind]
set other_name [dict get {max setup min hold} $other_kind]
set other [sta::time_sta_ui [sta::worst_slack_cmd $other_kind]]
set slack_bound [expr {$pending ? "reported, $level:slack pending" : "at least 0"}]
figure ${check_name}_slack_ps [format %.1f $worst] $slack_bound [expr {$pending || $worst >= 0}]
figure ${check_name}_tns_ps [format %.1f $tns] reported 1
figure ${other_name}_slack_ps [format %.1f $other] "reported, judged at the other corner" 1
# Report the worst paths, and the worst into and out of the ports
proc report_paths {path_kind} {
  report_checks -path_delay $path_kind -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay $path_kind -to [all_outputs] -fields {slew cap fanout} -digits 1
  report_checks -path_delay $path_kind -from [all_inputs] -fields {slew cap fanout} -digits 1
}
sta::with_output_to_variable paths {
  report_paths $path_kind
}
# sta leaves the variable empty, so the report goes to the file first
if {[string trim $paths] eq ""} {
  sta::redirect_file_begin $out_dir/paths.txt
  report_paths $path_kind
  sta::redirect_file_end
  set handle [open $out_dir/paths.txt]
  set paths [read $handle]
  close $handle
} else {
  set handle [open $out_dir/paths.txt w]
  puts $handle $paths
  close $handle
}
foreach line [split $paths \n] {
  if {[regexp {^Startpoint|^Endpoint|slack \(} $line]} {
    puts $line
  }
}

# Clock tree figures
# These are taken in functional mode, where the divider and the synchronized
# clocks are in use. Each insertion is the late rising arrival at a clock pin.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}
# Sign-off holds every register on a port path within 5% of its clock's
# period of the level's mean arrival. Each window below is that share.
proc window {clock} {
  return [expr {0.05 * [get_property [get_clocks $clock] period]}]
}

if {$mode eq "func"} {
  # Group the core_clk registers by engine
  set groups {}
  foreach pin [register_pins core_clk] {
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_engine\d+)/} $name -> engine] ? $engine : "top"}]
    dict lappend groups $group $time
  }
  if {[dict size $groups] != $engine_count + 1} {
    stop "core_clk reaches registers of [dict size $groups] groups"
  }

  # Balance of core_clk across the engines
  set means {}
  set all_times {}
  dict for {group times} $groups {
    lappend means [mean $times]
    lappend all_times {*}$times
    figure core_clk_insertion_$group [format %.1f [mean $times]] "reported, mean of [llength $times] registers" 1
  }
  figure core_clk_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$all_times]] reported 1
  figure core_clk_skew_ps [format %.1f [spread $all_times]] "reported, every register of the block" 1
  set core_window [window core_clk]
  figure core_clk_balance_ps [format %.1f [spread $means]] "at most [format %.1f $core_window], between group means" \
    [expr {[spread $means] <= $core_window}]

  # SRAM lead inside each engine
  # The lead is the mean arrival at the registers that drive an SRAM input, less
  # the mean arrival at the SRAM clock pins of the same engine. It is set to
  # 30 ps at the fast corner, where SRAM hold binds, and grows with the tree's
  # delay at the slow one, so it is judged at the fast corner only.
  set lead_low 25.0
  set lead_high 35.0
  set lead_judged [expr {$corner eq "fast"}]
  foreach cell $engine_cells {
    set engine [get_full_name $cell]
    set macros [get_cells -quiet -filter "ref_name =~ fake*" $engine/*]
    set clock_times {}
    set data_pins {}
    foreach macro $macros {
      foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        if {[string match *clk [get_property $pin lib_pin_name]]} {
          set time [arrival $pin]
          if {$time ne ""} {
            lappend clock_times $time
          }
        } else {
          lappend data_pins $pin
        }
      }
    }
    set driver_times {}
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
      set start_cell [get_cells -of_objects $start]
      if {![string match $engine/* [get_full_name $start_cell]] || [string match fake* [get_property $start_cell ref_name]]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_register_clock==1"] {
        set time [arrival $clock_pin]
        if {$time ne ""} {
          lappend driver_times $time
        }
      }
    }
    if {[llength $clock_times] == 0 || [llength $driver_times] == 0} {
      stop "$engine: [llength $clock_times] SRAM clock pins and [llength $driver_times] driving registers timed"
    }
    set lead [expr {[mean $driver_times] - [mean $clock_times]}]
    set lead_bound [expr {$lead_judged ? "from $lead_low to $lead_high" : "reported, judged at the fast corner"}]
    figure sram_lead_$engine [format %.1f $lead] "$lead_bound, [llength $clock_times] SRAMs" \
      [expr {!$lead_judged || ($lead >= $lead_low && $lead <= $lead_high)}]
  }

  # axil_clk and the forwarded copy
  set axil_times [lmap pin [register_pins axil_clk] {arrival $pin}]
  set axil_times [lsearch -all -inline -not -exact $axil_times ""]
  if {[llength $axil_times] == 0} {
    stop "no axil_clk register timed"
  }
  set port_time [arrival [sta::get_port_pin [get_ports axil_clk_out]]]
  if {$port_time eq ""} {
    stop "no clock arrival at axil_clk_out"
  }
  set axil_mean [mean $axil_times]
  figure axil_clk_insertion_ps [format %.1f $axil_mean] "reported, mean of [llength $axil_times] registers" 1
  set axil_window [window axil_clk]
  figure axil_clk_skew_ps [format %.1f [spread $axil_times]] "at most [format %.1f $axil_window]" \
    [expr {[spread $axil_times] <= $axil_window}]
  figure axil_clk_out_offset_ps [format %.1f [expr {$port_time - $axil_mean}]] \
    "within [format %.1f $axil_window] of the register mean" [expr {abs($port_time - $axil_mean) <= $axil_window}]

  # noc_clk trunk to the stage clusters
  set clusters {}
  set stage_cells {}
  foreach pin [register_pins noc_clk] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^u_noc_link\.u_stage(\d)\.} [get_full_name $cell] -> stage]} {
      dict lappend stage_cells $stage $cell
      set time [arrival $pin]
      if {$time ne ""} {
        dict lappend clusters $stage $time
      }
    }
  }
  if {[lsort [dict keys $clusters]] ne {1 2 3}} {
    stop "noc_clk reaches stage clusters [dict keys $clusters]"
  }
  set cluster_means {}
  foreach stage {1 2 3} {
    set times [dict get $clusters $stage]
    lappend cluster_means [mean $times]
    figure noc_clk_insertion_stage$stage [format %.1f [mean $times]] "reported, mean of [llength $times] registers" 1
  }
  set noc_times [concat {*}[dict values $clusters]]
  figure noc_clk_skew_ps [format %.1f [spread $noc_times]] "reported, every stage register" 1
  set noc_window [window noc_clk]
  figure noc_clk_balance_ps [format %.1f [spread $cluster_means]] "at most [format %.1f $noc_window], between cluster means" \
    [expr {[spread $cluster_means] <= $noc_window}]
  set east_late [expr {[lindex $cluster_means 2] - min([lindex $cluster_means 0], [lindex $cluster_means 1])}]
  figure noc_clk_east_late_ps [format %.1f $east_late] "reported, judged by the stage hold below" 1

  # Hold of the hops between stage clusters
  # A cluster clocked late takes hold margin from the hops into it, data to the
  # east and ready to the west. These hops are judged by their own hold slack,
  # whatever signoff/pending lists.
  set hop_slacks {}
  foreach {from to} {1 2 2 3 3 2 2 1} {
    foreach path [find_timing_paths -path_delay min -from [dict get $stage_cells $from] -to [dict get $stage_cells $to]] {
      lappend hop_slacks [get_property $path slack]
    }
  }
  if {[llength $hop_slacks] == 0} {
    stop "no timed hop between noc_clk stage clusters"
  }
  set hop_hold [tcl::mathfunc::min {*}$hop_slacks]
  figure noc_stage_hold_slack_ps [format %.1f $hop_hold] "at least 0, stage to stage" [expr {$hop_hold >= 0}]
}

# Write the summary
set handle [open $out_dir/summary.txt w]
puts $handle "# $level flat, $mode at $corner"
puts $handle [join $summary \n]
close $handle
puts "summary: $out_dir/summary.txt"
if {[llength $failures] > 0} {
  puts "flat timing failed: $failures"
  exit 1
}
puts "flat timing passed"
