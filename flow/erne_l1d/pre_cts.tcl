# before the top's clock tree
# The SRAM clock pins are set aside as in the partition (flow/pre_cts.tcl), and
# the root gates of the plan get a stronger cell.
source [file join $::env(PROJECT_ROOT) flow pre_cts.tcl]

set block [ord::get_db_block]

# root gates
# Synthesis gives the root gates of the plan the smallest gate; the one in front
# of each partition drove the partition's clock pin with a 260 ps slew in the
# tree of 49766a3. They are given a stronger gate of the same family.
set root_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set root_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && ([string match u_gate_* [$inst getName]] || [string match g_part_gate* [$inst getName]])} {
    $inst swapMaster $root_gate
    incr root_count
  }
}
if {$root_count != 12} {
  utl::error FLW 973 "found $root_count root clock gates, not 12"
}
puts "cts: $root_count root clock gates on [$root_gate getName]"
