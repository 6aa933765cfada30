# a data macro moved halfway onto the macro above it
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match {*row\\\[0\\\]*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 21 * $dbu}]
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(CASE_OUT)
