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

# the south strip's blockage (port_regions.tcl), the one that starts at the
# core's south edge and spans the spine
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] eq "NULL" && [$box yMin] == [$core yMin] && [$box getDX] > 50 * $dbu} {
    odb::dbBlockage_destroy $blockage
    puts "port registers: the south strip's blockage removed after global placement"
  }
}

source [file join $::env(PROJECT_ROOT) flow supply.tcl]
