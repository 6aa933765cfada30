# port registers
# They stood FIRM beside their pins through global placement (port_regions.tcl),
# and from here on legalization and repair treat them as any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "port registers: $released released after global placement"

source [file join $::env(PROJECT_ROOT) flow supply.tcl]
