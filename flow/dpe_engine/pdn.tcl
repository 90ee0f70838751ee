# Engine power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set macro_masters {}
set line_middles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
  set box [$inst getBBox]
  set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  if {[$master getName] eq "fakeram7_64x28"} {
    set sample_middle $middle
  }
  if {[$master getName] eq "fakeregfile_64x64"} {
    lappend line_middles $middle
  }
}

# Build the core grid
# The M6 straps are the engine's supply pins, so the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

# Lay the M5 pattern on the sample memory
# M5 straps of 0.216 um take the kit's long V4 cut, both to the memories' M4 bars and in the via
# stacks, where straps of 0.12 um took two small cuts. At 3.24 um they take about as much of M5
# as the 0.12 um straps did at 2.16 um. The drop analysis draws a memory's current from the
# middle of each of its bars, so the pattern is aligned for a VSS and VDD pair to straddle the
# middle of the sample memory.
set strap_pitch 3.24
set pattern_offset [expr {fmod($sample_middle - 0.144 - $core_x0, $strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset $pattern_offset

# Add pairs beside the east memories
# The sample memory and the line buffers draw the most current for the length of their bars. Each
# gets three pairs 1.08 um apart over its middle, the centre one being the pattern's where a pair
# of the pattern lies within 0.6 um.
foreach middle [concat $sample_middle $line_middles] {
  set from_pattern [expr {fmod($middle - 0.144 - $core_x0 - $pattern_offset, $strap_pitch)}]
  if {$from_pattern <= 0.6} {
    set centre [expr {$middle - $from_pattern}]
  } elseif {$from_pattern >= $strap_pitch - 0.6} {
    set centre [expr {$middle + $strap_pitch - $from_pattern}]
  } else {
    set centre $middle
  }
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 \
    -offset [expr {$centre - 0.144 - 1.08 - $core_x0}] -number_of_straps 3
}

# Add pairs at the row starts beside the memories
# A row that starts at a memory's east halo is fed only from the east along its M1 and M2 rails,
# whose drop over the 1 to 3 um to the first strap of the pattern took the engine's worst drop
# beside the luma memory (a leaf clock buffer at the row's first sites). A pair over the row's
# first sites feeds it from above, unless a strap of the pattern already lies within 1 um. The
# memories' pins face west, so the pairs stay clear of their pin edges.
set row_starts {}
foreach row [$block getRows] {
  set x [expr {double([[$row getBBox] xMin]) / $dbu}]
  if {$x > $core_x0 + 0.5 && [lsearch -exact $row_starts $x] < 0} {
    lappend row_starts $x
  }
}
foreach x [lsort -real $row_starts] {
  set first [expr {$x + 0.1}]
  set from_pattern [expr {fmod($first - $core_x0 - $pattern_offset, $strap_pitch)}]
  set prev_end [expr {$first - $from_pattern + 0.504}]
  set next_start [expr {$first + $strap_pitch - $from_pattern}]
  if {$prev_end > $x + 0.2 || $next_start - $x <= 1.0} {
    continue
  }
  set start [expr {max($first, $prev_end + 0.4)}]
  if {$start + 0.504 + 0.4 > $next_start} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$start - $core_x0}] -number_of_straps 1
}

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros
# Their supply pins are M4 bars across the whole width, reached from the M5 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}
