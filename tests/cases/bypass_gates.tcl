# a copy of a database with every clock gate bypassed: its loads move to the clock that feeds it
read_db $::env(GOOD_ODB)

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {$iterm ne [$inst findITerm GCLK]} {
      $iterm disconnect
      $iterm connect $clock
      incr moved
    }
  }
}
puts "bypass_gates: $moved clock pins moved"
write_db $::env(BAD_ODB)
