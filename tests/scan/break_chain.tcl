# a copy of a stitched database with one scan register cut out of its chain:
# BREAK=input leaves its scan input open, BREAK=enable ties its scan enable low
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set flops [lsort [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]

if {$::env(BREAK) eq "input"} {
  [$victim findITerm SI] disconnect
} else {
  set low [odb::dbNet_create $block scan_break_low]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_break_tie]
  [$tie findITerm L] connect $low
  [$victim findITerm SE] disconnect
  [$victim findITerm SE] connect $low
}
puts "break_chain: $::env(BREAK) of [$victim getName]"
write_db $::env(BAD_ODB)
