# Cut resistance for extraction

# Give the cuts the kit's resistance
# The technology LEF holds no cut resistance, so the platform's RC settings
# give it, in kohm as the libraries count, and the extractor takes ohms.
set tech [ord::get_db_tech]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer_name kohms]} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "Extraction: no cut layer $layer_name"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "Extraction: no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "Extraction: $cuts cut layers given the kit's resistance"
