# inferred clock gates on the mean arrival
# The tree builder takes an inferred gate's clock pin as a sink, and does not
# balance the gate's registers against the rest: after the split gates of this
# flow it clocked the coalescer's request registers from 146 ps before the mean
# arrival to 90 ps after it, which the request inputs' setup and hold both
# missed, and a miss-table gate 317 ps before the register that forms its
# enable. Each inferred gate whose registers' mean arrival is more than 15 ps
# off the mean is moved to the net of its own root's tree, through buffers
# alone, whose arrival brings them closest to the mean, with 1 ps taken for
# every micron between the gate and that net's driver. No cell is added. The
# constraints must be read with the tree built before this runs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc root_gate {inst} {
  return [expr {[string match u_gate_* [$inst getName]] || [string match g_part_gate* [$inst getName]]}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]
}

# the root above a clock pin: the net that a root gate or the clock port drives
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {[root_gate $inst] ? $net : ""}]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# nets of a root's tree, through buffers alone, with their drivers
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [lrange $nets 1 end]
}

# nets of a root's tree with their arrival and their driver's location
proc tree_candidates {root corner} {
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    lappend candidates [list $net [pin_arrival [plain_name $driver]/Y $corner] $x $y]
  }
  return $candidates
}

# registers below a gate, through buffers
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers [plain_name $inst]
      }
    }
  }
  return $registers
}

# every register below a gate, through buffers, inverters and clock gates
proc tree_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers [plain_name $inst]
      }
    }
  }
  return $registers
}

# offset of each clk_core register from the mean, at the slow corner where loaded
proc register_offsets {} {
  upvar 1 corner corner mean mean offsets offsets
  lassign [::clock_arrival::measure clk_core] clock pins means
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $corner]
  set offsets [dict create]
  dict for {pin corners} $pins {
    dict set offsets [get_full_name [get_cells -of_objects $pin]] [expr {[dict get $corners $corner] - $mean}]
  }
  puts [format "gate clocks: clk_core mean arrival %.1f ps at %s" [expr {$mean * 1e12}] $corner]
}
register_offsets

# root gates on the mean arrival
# The tree builder balances the root gates' trees against the partitions'
# clock pins with chains of delay buffers above the gates, and in the tree of
# 4ba9bd8 it clocked the return gate's registers, most of them in the south
# strip beside their pins, up to 150 ps after the mean. Each root gate of the
# spine whose registers' mean arrival is more than 15 ps after the mean takes
# its clock from the net above it on its own chain that brings them closest to
# the mean, with 0.3 ps for every micron to that net's driver. The chain's
# buffers below are then left without a load and removed at the end.
set moved_roots 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_gate_* [$inst getName]]} {
    continue
  }
  set registers [lmap name [tree_registers $inst] { expr {[dict exists $offsets $name] ? [dict get $offsets $name] : [continue]} }]
  if {![llength $registers]} {
    continue
  }
  set offset [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  if {$offset <= 15e-12} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set now [pin_arrival [plain_name $inst]/CLK $corner]
  set target [expr {$now - $offset}]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_cost [expr {abs($offset)}]
  set net [$clock_pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set above [[$net getFirstOutput] getInst]
    lassign [$above getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs([pin_arrival [plain_name $above]/Y $corner] + $distance * 0.3e-12 - $target)}]
    if {$cost < $best_cost - 10e-12} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved_roots
  puts [format "gate clocks: root gate %s, %d registers at %+.1f ps, moved to %s" [plain_name $inst] \
    [llength $registers] [expr {$offset * 1e12}] [$best getName]]
}
if {$moved_roots} {
  estimate_parasitics -placement
  register_offsets
}

# arrival at each net of every root's tree, taken at its driver's output
# The estimate of a move leaves out the load that it adds: in the tree of
# 13a18b4 eleven gates went onto one chain's last net (17 loads, 59 fF), and
# registers of the request inputs behind them came out 150 ps after the mean.
# A net therefore takes moved gates only up to 12 loads, and the gates are
# placed twice, the second time from the arrivals that the first gave.
set max_net_loads 12
set moved 0
foreach pass {1 2} {
  set trees [dict create]
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [root_gate $inst]} {
      continue
    }
    set registers [lmap name [gate_registers $inst] { expr {[dict exists $offsets $name] ? [dict get $offsets $name] : [continue]} }]
    if {[llength $registers] == 0} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    if {abs($offset) <= 15e-12} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set root [clock_root $clock_pin]
    if {$root eq ""} {
      incr kept
      continue
    }
    if {![dict exists $trees [$root getName]]} {
      dict set trees [$root getName] [tree_candidates $root $corner]
    }
    set now [pin_arrival [plain_name $inst]/CLK $corner]
    set target [expr {$now - $offset}]
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_cost inf
    foreach candidate [dict get $trees [$root getName]] {
      lassign $candidate net arrival x y
      if {$net ne [$clock_pin getNet] && [llength [$net getITerms]] > $max_net_loads} {
        continue
      }
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set cost [expr {abs($arrival + $distance * 1e-12 - $target) + $distance * 1e-12}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best eq ""} {
      incr kept
      continue
    }
    lassign $best net arrival
    if {$net eq [$clock_pin getNet] || abs($arrival - $target) >= abs($offset) - 10e-12} {
      incr kept
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
    puts [format "gate clocks: pass %d, %s, %d registers at %+.1f ps, moved to %s, about %+.1f ps" $pass [plain_name $inst] \
      [llength $registers] [expr {$offset * 1e12}] [$net getName] [expr {($offset + $arrival - $now) * 1e12}]]
  }
  estimate_parasitics -placement
  register_offsets
}
puts "gate clocks: $moved inferred gates moved, $kept left where they were"

# port registers on the mean arrival
# The port registers stand in strips along the die's edges, where the tree's
# branches end late: in the tree of 4ba9bd8 they were clocked from 902 to
# 1,008 ps at SS, up to 150 ps after the earliest registers. A port register
# that hangs on a root's tree through buffers alone and is more than 20 ps off
# the mean is moved to the net of that tree that brings it closest, with 0.5 ps
# for every micron to the net's driver, within 30 um of it, and with at most
# six moved registers on any net. Registers behind an inferred gate follow
# their gate (above).
source [file join $::env(PROJECT_ROOT) flow port_registers.tcl]
set moved_registers 0
set net_loads [dict create]
foreach found [port_registers $block {req_* ret_* l2req_* fill_* tlb_*}] {
  set register [lindex $found 0]
  set name [plain_name $register]
  if {![dict exists $offsets $name] || abs([dict get $offsets $name]) <= 20e-12} {
    continue
  }
  set offset [dict get $offsets $name]
  set clock_pin [$register findITerm CLK]
  set root [clock_root $clock_pin]
  if {$root eq ""} {
    continue
  }
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [tree_candidates $root $corner]
  }
  set now [pin_arrival [string map {[ \\[ ] \\]} $name]/CLK $corner]
  set target [expr {$now - $offset}]
  lassign [$register getLocation] register_x register_y
  set best ""
  set best_cost inf
  foreach candidate [dict get $trees [$root getName]] {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / double($dbu)}]
    if {$distance > 30.0 || ([dict exists $net_loads [$net getName]] && [dict get $net_loads [$net getName]] >= 6)} {
      continue
    }
    set cost [expr {abs($arrival + $distance * 0.5e-12 - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  if {$best eq ""} {
    continue
  }
  set net [lindex $best 0]
  if {$net eq [$clock_pin getNet] || $best_cost >= abs($offset) - 10e-12} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  dict incr net_loads [$net getName]
  incr moved_registers
}
puts "gate clocks: $moved_registers port registers moved towards the mean"

# buffers of the tree left without a load
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  incr total $removed
}
puts "gate clocks: $total clock buffers without a load removed"
