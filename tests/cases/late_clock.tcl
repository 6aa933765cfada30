# a copy of a database in which the registers of one clock gate get their clock through
# 12 more buffers, so that they are clocked well after the others
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set gate ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "late_clock: no clock gate in [$block getName]"
}
lassign [$gate getLocation] x y
set gated [[$gate findITerm GCLK] getNet]
set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]

set net $gated
for {set stage 0} {$stage < 12} {incr stage} {
  set inst [odb::dbInst_create $block $buffer late_clock_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$inst findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "late_clock: [llength $loads] pins of [$gate getName] moved behind 12 buffers"
write_db $::env(BAD_ODB)
