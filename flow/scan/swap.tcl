# scan flops
# Synthesis maps every register without an asynchronous pin to DFFHQNx*, and
# each is replaced by the SDFH of the same drive and threshold, with SE on
# scan_en. SI is joined when the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped registers swapped to SDFH"

# registers with an asynchronous set or reset
# Synthesis maps these (the reset synchronizers' stages and the root clock gates'
# enable registers) to DFFASRHQNx1, which has no scan twin in the kit. Each keeps
# its flop and gets a mux in front of D, an AO22 and an inverter of its
# threshold: the A pair takes D and the inverted scan_en, the B pair SI (B1,
# joined at stitching) and scan_en. Their set and reset pins come from the reset
# ports, which shift holds released.
set muxed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFASRHQNx[0-9]_ASAP7_75t_([A-Z]+)$} $master_name -> threshold]} {
    continue
  }
  set name [$inst getName]
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  $data_pin disconnect

  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$threshold] ${name}_scan_inverter]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$threshold] ${name}_scan_mux]
  set shift_off [odb::dbNet_create $block ${name}_scan_off]
  set mux_out [odb::dbNet_create $block ${name}_scan_data]

  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $shift_off
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $shift_off
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $mux_out
  $data_pin connect $mux_out
  incr muxed
}
puts "scan: $muxed registers with an asynchronous set or reset given a scan mux"
