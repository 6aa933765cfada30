# setup repair at placement
# The spine's control cones leave little of the cycle for the wire across the
# spine, so setup is repaired once before the tree, where moves are cheap. The
# constraints are those of the floorplan, with ideal clocks.
estimate_parasitics -placement

# request inputs with several loads
# An address bit drives its register and the lane-pair compares, 16 pins and
# about 40 fF, from the specification's BUFx2 driver: 125 ps and a 317 ps slew
# at SS on the trial of 58cf3b3, ahead of six gates of compare. Each such input
# gets a BUFx4 at its pin, 1 um inside the core, so that its wires stay those
# of the pin's net. (Placed among the loads on 0c604a3, such buffers added a
# wire from each pin up to 22 um into the strip.)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [string match clk_* [$term getName]] || [llength [$net getITerms]] <= 4} {
    continue
  }
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set loads [lmap load [$net getITerms] {
    get_pins [string map {\[ \\[ \] \\]} [string map {\\ {}} [[$load getInst] getName]]]/[[$load getMTerm] getName]
  }]
  incr port_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
}
puts "resize: $port_buffers inputs buffered at their pins"
estimate_parasitics -placement

# inferred clock gates ahead of their registers
# After the tree an inferred gate drives its registers directly, so its clock
# pin is reached one gate delay before them: an ICGx1 into 24 registers takes
# about 140 ps at SS. With ideal clocks the enables met setup at placement
# (+4.5 ps on fa8628b) and then missed by up to 230 ps at the gates after the
# tree. The gates' clock pins are taken 100 ps early for this repair alone.
set gate_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {![string match u_gate_* $name] && ![string match g_part_gate* $name]} {
    lappend gate_clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
}
set_clock_latency 0 [all_registers -clock_pins]
set_clock_latency -100 $gate_clock_pins
puts "resize: [llength $gate_clock_pins] inferred clock gates clocked 100 ps early"
# The tree's skew and derates cost the placed paths up to about 100 ps: on
# 71cbef7, placed with a margin of 20 ps, 1,169 endpoints missed after the tree
# (worst -172 ps) and 998 were left after its repair (-84.5 ps).
repair_timing -setup -setup_margin 80 -max_utilization 90 -verbose
unset_clock_latency $gate_clock_pins
unset_clock_latency [all_registers -clock_pins]
global_connect

# channels and pin edge strips
# The floorplan's blockages kept the global placer's cells out of the channels
# and the strips along the partitions' pin edges (macros.tcl). From here on
# they are soft, so that the legalizer and the later repairs may put buffers
# there.
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    $blockage setSoft
    incr softened
  }
}
if {$softened != 6} {
  utl::error FLW 981 "found $softened placement blockages, not 6"
}
puts "resize: $softened placement blockages made soft"
