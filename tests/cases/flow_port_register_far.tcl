# a request-input register moved 100 um into the spine, away from its pin
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set moved 0
foreach term [$block getBTerms] {
  if {[$term getName] ne "req_addr\[10\]"} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + 100000}]
      incr moved
    }
  }
}
if {!$moved} {
  utl::error FLW 995 "no register takes req_addr\[10\]"
}
write_db $::env(CASE_OUT)
