# setup repair at placement
# The spine's control cones leave little of the cycle for the wire across the
# spine, so setup is repaired once before the tree, where moves are cheap. The
# constraints are those of the floorplan, with ideal clocks.
estimate_parasitics -placement

# a buffer at every port
# Sign-off wants a buffer or pad at each port that switches. An address bit
# drives its register and the lane-pair compares, 16 pins and about 40 fF, from
# the specification's BUFx2 driver: 125 ps and a 317 ps slew at SS on the trial
# of 58cf3b3, ahead of six gates of compare, so c2b306e buffered the inputs with
# more than four loads alone. On its routed top sign-off's electrical check
# found 160 ports that meet logic with no buffer between: inputs with up to four
# loads, inputs whose loads the later setup repair had moved ahead of their
# buffer (req_addr[730] drove two compare gates and a BUFx16f of repair_design),
# the scan ports joined straight to the partitions' pins, and a chain's last
# register driving scan_out[10]. Every input but the clocks now gets a BUFx4 at
# its pin, 1 um inside the core, that drives all its loads, and every output
# that no buffer drives gets one at its pin, so that the wires stay those of
# the pin's net (placed among the loads on 0c604a3, such buffers added a wire
# from each pin up to 22 um into the strip).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc pin_site {term core dbu} {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc sta_pin {iterm} {
  get_pins [string map {\[ \\[ \] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}
set port_buffers 0
set output_buffers 0
set port_nets {}
set port_cells {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [string match clk_* [$term getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getIoType] eq "INPUT"} {
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    set loads [lmap load [$net getITerms] {sta_pin $load}]
    incr port_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [pin_site $term $core $dbu] \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  } elseif {[$term getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    # an output that a tie cell holds does not switch
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # an output that a buffer alone drives has its buffer
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] > 1} {
      incr output_buffers
      # The buffer drives the port alone: a net that also reached the
      # driver's other loads would keep them from the repairs too (the tree
      # stage's setup repair stopped on req_ready with ODB-0373).
      # (The port's name goes unescaped: with its brackets escaped, get_ports
      # found no port and insert_buffer did nothing, without a message.)
      set port [get_ports [$term getName]]
      if {[llength $port] != 1} {
        utl::error FLW 982 "output [$term getName] not found for its buffer"
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port \
        -location [pin_site $term $core $dbu] -buffer_name output_buffer_$output_buffers -net_name output_buffer_net_$output_buffers
    }
  }
  lappend port_nets [$term getNet]
}
# The buffers are kept from the later repairs (dont_touch), so that none
# removes one and joins its loads to the port. The ports' nets themselves are
# not: with them dont_touch, the tree stage's setup repair stopped on them
# (ODB-0373 on req_ready, and on req_addr[511] once outputs drove their ports
# alone). A port net with anything but its buffer stops the stage.
source [file join $::env(PROJECT_ROOT) flow erne_l1d port_nets.tcl]
foreach net $port_nets {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    utl::error FLW 983 "port net [$net getName] meets [llength $iterms] pins, not one buffer"
  }
  [[lindex $iterms 0] getInst] setDoNotTouch 1
  lappend port_cells [[lindex $iterms 0] getInst]
}
puts "resize: $port_buffers inputs and $output_buffers outputs buffered at their pins, [llength $port_cells] port buffers kept as they are"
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
port_nets_check resize 1
global_connect

# channels, pin edge strips and the density screen
# The floorplan's blockages kept the global placer's cells out of the channels
# and the strips along the partitions' pin edges, and thinned it beside tag
# bank 0 (macros.tcl). From here on they are soft, so that the legalizer and
# the later repairs may put buffers there.
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    $blockage setSoft
    incr softened
  }
}
if {$softened != 7} {
  utl::error FLW 981 "found $softened placement blockages, not 7"
}
puts "resize: $softened placement blockages made soft"
