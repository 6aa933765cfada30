# a scan chain cut between two registers
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm SI]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    $input disconnect
    break
  }
}
write_db $::env(CASE_OUT)
