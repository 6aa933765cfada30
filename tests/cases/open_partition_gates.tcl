# a copy of the top's database in which the root clock gate of each partition is held open,
# so that idle partitions keep their clocks
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]

set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set feeds_partition 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "erne_l1d_part"} {
      set feeds_partition 1
    }
  }
  if {!$feeds_partition} {
    continue
  }
  set tie [odb::dbInst_create $block $tie_high open_gate_tie_$opened]
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block open_gate_high_$opened]
  [$tie findITerm H] connect $high
  [$inst findITerm ENA] disconnect
  [$inst findITerm ENA] connect $high
  incr opened
}
if {!$opened} {
  error "open_partition_gates: no clock gate feeds a partition in [$block getName]"
}
puts "open_partition_gates: $opened gates held open"
write_db $::env(BAD_ODB)
