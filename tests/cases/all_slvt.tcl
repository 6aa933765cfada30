# a copy of a database with every standard cell that has an SLVT twin swapped to it
read_db $::env(GOOD_ODB)
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_*_SL_1x_*.lef]
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "all_slvt: $swapped cells swapped"
write_db $::env(BAD_ODB)
