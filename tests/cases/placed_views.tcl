# sign-off's views of a database for the flat checks: its netlist, and parasitics estimated from
# placement, written alike for the corners SS, TT and FF
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*] {
  if {![string match *SIMPLE_RVT_SS_nldm_2504* $lib]} {
    read_liberty $lib
  }
}
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/fakeram_{256x64,32x46}.lib] {
  read_liberty $lib
}
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set out $::env(VIEWS_OUT)/[$block getName]

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/TT.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "placed_views: [$block getName] written to $out"
