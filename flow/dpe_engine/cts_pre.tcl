# Engine clock tree preparation

set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before or after the registers. They are hung back on the register tree with
# their own early branch once the tree stands (cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
