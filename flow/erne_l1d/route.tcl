# before the top's global route
# A scan chain must not end on a synchronizer's first stage, whose output only
# the second stage reads. The stitcher swaps the last two registers of a chain
# that ends on one (flow/scan/stitch.tcl), which leaves the end on a first stage
# where two of them come last: chain 11 of the clk_mmu registers ended on
# u_mmu_port.u_busy_sync.meta after u_acknowledge_sync.meta in the placement of
# this flow. Here the last register of such a chain that is no first stage is
# moved to its end. Three pins change nets: the scan input of the register
# after it takes the net of its own scan input, its scan input takes the net
# that reached the scan output, and the scan output takes the net that left it.
# The nets keep their buffers; no cell moves.
set block [ord::get_db_block]

# register with an asynchronous pin behind a scan mux's output, through
# buffers, or NULL
proc muxed_flop {inst} {
  set net [[$inst findITerm Y] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[string match DFFASR* [$master getName]] && [[$term getMTerm] getName] eq "D"} {
        return [$term getInst]
      }
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
        set next [[[$term getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# the scan flop whose scan input a net reaches, through every branch of its
# buffers; a register with an asynchronous pin takes it on the B pair of its mux
# (flow/scan/swap.tcl)
proc chain_next {net {depth 0}} {
  if {$depth > 64} {
    utl::error FLW 992 "scan path through more than 64 buffers"
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list $inst $term]
    }
    if {[string match AO22* $master] && $pin in {B1 B2} && [set flop [muxed_flop $inst]] ne "NULL"} {
      return [list $flop $term]
    }
    if {[regexp {^(BUF|HB)} $master] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
      set found [chain_next $output [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

set moved 0
foreach output [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$output getName] -> chain]} {
    continue
  }
  set input [$block findBTerm "scan_in\[$chain\]"]
  # the chain in order, with the scan input pin of each register
  set flops {}
  set pins {}
  set net [$input getNet]
  while {[set found [chain_next $net]] ne ""} {
    lassign $found flop pin
    if {$flop in $flops} {
      utl::error FLW 993 "chain $chain loops at [$flop getName]"
    }
    lappend flops $flop
    lappend pins $pin
    set net [[$flop findITerm QN] getNet]
  }
  if {![llength $flops] || ![string match *meta* [[lindex $flops end] getName]]} {
    continue
  }
  set last -1
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *meta* [[lindex $flops $index] getName]]} {
      set last $index
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 994 "chain $chain holds only synchronizer stages"
  }
  # the pin that takes the chain's last bit: the scan output's buffer, or the
  # scan output itself
  set port_net [$output getNet]
  set end_pin NULL
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set end_pin [[$driver getInst] findITerm A]
  }
  set flop [lindex $flops $last]
  set flop_pin [lindex $pins $last]
  set after_pin [lindex $pins [expr {$last + 1}]]
  set net_before [$flop_pin getNet]
  set net_after [$after_pin getNet]
  set net_end [expr {$end_pin eq "NULL" ? $port_net : [$end_pin getNet]}]
  $after_pin disconnect
  $after_pin connect $net_before
  $flop_pin disconnect
  $flop_pin connect $net_end
  if {$end_pin eq "NULL"} {
    $output disconnect
    $output connect $net_after
  } else {
    $end_pin disconnect
    $end_pin connect $net_after
  }
  puts "route: chain $chain now ends on [$flop getName], after [[lindex $flops end] getName]"
  incr moved
}
puts "route: $moved scan chains moved off a synchronizer's first stage"

# supply pins of the kept cells
# global_connect skips a cell marked dont_touch (ODB-0383). The port buffers
# are marked as they are inserted at placement (resize.tcl), ahead of that
# stage's global_connect, so the tree stage of fc89dbc left all 2,623 of them
# with no supply net on their VDD and VSS pins. Their marks are lifted for one
# global_connect here, and every cell must then have both supply pins joined.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set unjoined 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unjoined
      if {$unjoined <= 5} {
        puts "route: [$inst getName] has no net on [[$term getMTerm] getName]"
      }
    }
  }
}
if {$unjoined} {
  utl::error FLW 995 "$unjoined supply pins joined to no net"
}
puts "route: supply pins joined, [llength $kept] kept cells among them"

# slew at every pin
# The library's limit (320 ps) binds only the standard cells' pins. The
# partitions' timing views carry no limit, so nothing repaired the long nets to
# their pins: on the routed top of c2b306e one BUFx6f drove cmd_store_data[7]
# of u_part2 and u_part3 over a 414 um route (230 um between its pins, 39.8 fF
# estimated at placement, 83.0 fF extracted), with 1,450 ps of slew and 484 ps
# of wire delay at the partition's pin, and setup missed by 299.4 ps at SS. The
# global route's parasitics gave 1,405 ps and -274.9 ps on the same path, so the
# limit is set on every pin before the stage's repair_design, which then buffers
# such nets by the global route's wires. The stage writes the limit into the
# constraints that detailed route and the final report read.
set_max_transition 320 [current_design]

# repair after global route
# The stock flow repairs setup and then hold at every violating endpoint after
# global route. In this flow's run on 49766a3 the setup repair, bounded to 300
# moves as in the tree stage (FLOW_REPAIR_ARGS, cts.mk), took 15 minutes for
# 24 ps (-221 to -197 ps), and the hold repair then took one endpoint a pass at
# about 23 passes a minute against 2,321 endpoints, most of them request-input
# registers that the tree clocks about 110 ps after the mean arrival that the
# port budgets count from (runs/top-route.rst). Since then the tree stage meets
# setup within -41.9 ps and hold within -3.6 ps (c2b306e), and what the global
# route adds comes from the wires that it routes longer than placement
# estimated: with its parasitics, setup on c2b306e was -274.9 ps at SS (TNS
# -30.2 ns), the partitions' store data, the uTLB and the pair compares, as in
# sign-off's timing of the routed layout (-299.4 ps). On that global route,
# repaired again in a session of its own, the slew limit above took setup to
# -191.8 ps (953 buffers), and setup repair over every failing endpoint to
# -73.3 ps in 19 minutes (229 of 969 endpoints left, TNS -28.4 to -2.9 ns),
# the pair compares left worst; hold repair then ran 11 minutes over 815 endpoints and
# left hold at -80.7 ps with one buffer. Setup is therefore repaired here on
# the global route's parasitics over every failing endpoint (ROUTE_SETUP_ARGS,
# route.mk), and hold is left to the repair on the routed database.
proc ::repair_timing_helper {args} {
  set start [clock seconds]
  puts "route: before repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  repair_timing -setup -verbose {*}$::env(ROUTE_SETUP_ARGS)
  puts "route: after setup repair ([expr {[clock seconds] - $start}] s), setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  source [file join $::env(PROJECT_ROOT) flow erne_l1d port_nets.tcl]
  port_nets_check route 0
}

# incremental routes keep the congestion allowance
# The stage's repair_design and power recovery end with incremental routes
# (global_route -end_incremental) to which the stage script gives no
# -allow_congestion, and the router then takes on the overflow that the first
# route left: on c2b306e, with 51 overflows left after its iterations, the
# incremental route after repair_design (45 buffers) ran 20 minutes on one
# thread in maze routing and was stopped, and on 0e4a3af one was stopped after
# 17 minutes. The incremental routes are given the first route's allowance;
# detailed routing takes the overflow that is left, as it does after the first.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
}
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  ::global_route_stock {*}$args
}

# clock wires
# The tree and its repair time the clock wires as M5 (set_wire_rc -clock), but the
# router put 58% of the routed top's clock wire on M2 and M3. The coalescer's
# request registers, 27 ps after the mean arrival in the tree stage's timing at
# the slow corner, were 58 ps after it at SS and 93 ps at FF in sign-off's timing
# of the routed top. Clock nets are kept on M4 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# clock nets without the double spacing rule
# The tree builder gives the first nets below its buffers and gates double
# spacing. With congestion left after its iterations, global route takes the
# rule off one net and runs all its iterations again: on 9907c0d each such
# round took one clock net of the request-address gate copies in the south
# strip, and on 04753aa, with the nets below the inferred gates already plain,
# it started on the trunks (clknet_0_clk_return) at about 30 minutes a round
# for the 110 nets left. Every clock net is therefore routed without the rule;
# the clock wires stay on M4 to M7.
set plain_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr plain_nets
  }
}
puts "route: $plain_nets nets without the double spacing rule"

# port nets
# The tree stage's setup repair may clone a port's kept buffer onto the port's
# net (clone45976 on fill_valid for ee33cb2 with the density screen), which
# leaves the port with two loads. Such a cell is moved behind the kept buffer.
set moved_behind 0
foreach term [$block getBTerms] {
  set port_net [$term getNet]
  if {$port_net eq "NULL" || [$term getIoType] ne "INPUT" || [string match clk_* [$term getName]]} {
    continue
  }
  set kept {}
  set others {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $kept] != 1 || [llength $others] == 0} {
    continue
  }
  set behind [[[[lindex $kept 0] getInst] findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $behind
    incr moved_behind
  }
}
puts "route: $moved_behind cells moved from a port's net behind its kept buffer"
