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

# offset of each clk_core register from the mean, at the slow corner where loaded
lassign [::clock_arrival::measure clk_core] clock pins means
set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
set mean [dict get $means $corner]
set offsets [dict create]
dict for {pin corners} $pins {
  dict set offsets [get_full_name [get_cells -of_objects $pin]] [expr {[dict get $corners $corner] - $mean}]
}
puts [format "gate clocks: clk_core mean arrival %.1f ps at %s" [expr {$mean * 1e12}] $corner]

# arrival at each net of every root's tree, taken at its driver's output
set trees [dict create]
set moved 0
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
    set candidates {}
    foreach net [tree_nets $root] {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend candidates [list $net [pin_arrival [plain_name $driver]/Y $corner] $x $y]
    }
    dict set trees [$root getName] $candidates
  }
  set now [pin_arrival [plain_name $inst]/CLK $corner]
  set target [expr {$now - $offset}]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_cost inf
  foreach candidate [dict get $trees [$root getName]] {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $distance * 1e-12 - $target) + $distance * 1e-12}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best net arrival
  if {$net eq [$clock_pin getNet] || abs($arrival - $target) >= abs($offset) - 10e-12} {
    incr kept
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
  puts [format "gate clocks: %s, %d registers at %+.1f ps, moved to %s, about %+.1f ps" [plain_name $inst] \
    [llength $registers] [expr {$offset * 1e12}] [$net getName] [expr {($offset + $arrival - $now) * 1e12}]]
}
puts "gate clocks: $moved inferred gates moved, $kept left where they were"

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
