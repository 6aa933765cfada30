# SRAM clock pins on the register tree
# Each SRAM's clock pin is driven by a buffer of its own beside the pin, fed from
# the net one level above the leaf of the nearest register whose clock comes from
# the SRAM's own clock net. The macro then samples about one tree level before
# the registers around it, which gives its inputs' 50 ps of hold without chains
# of hold buffers and its read path the same time more, and its clock wire is a
# short one with a sharp edge.
set block [ord::get_db_block]
set leaf_roots [dict create]

source [file join [file dirname [info script]] clock_tree.tcl]

set roots [dict values $::sram_clocks]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_roots [$net getName]]} {
      dict set leaf_roots [$net getName] [tree_root $net $roots]
    }
    lappend flops [list $inst [dict get $leaf_roots [$net getName]] $net]
  }
}
set sram_count 0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach {name root} $::sram_clocks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [$block findNet $root]
  set distance inf
  foreach flop $flops {
    lassign $flop flop_inst flop_root flop_net
    if {$flop_root ne $root} {
      continue
    }
    lassign [$flop_inst getLocation] flop_x flop_y
    set d [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $flop_net
    }
  }
  set tap $best
  set leaf_driver [$best getFirstOutput]
  if {$leaf_driver ne "NULL"} {
    set leaf_input [[$leaf_driver getInst] findITerm A]
    if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
      set tap [$leaf_input getNet]
    }
  }
  incr sram_count
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_count]
  set net [odb::dbNet_create $block sram_clock_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  set clock_pin [$inst findITerm clk]
  $clock_pin connect $net
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $name clock on a buffer from [$tap getName], one level above [$best getName]"
}

# constraints once the tree is built
# Port budgets count from the registers' mean clock arrival, which only a built
# tree gives, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Every data macro input needs about 50 ps of hold at every corner, so hold repair
# needs more buffers than the resizer's default share. FLOW_REPAIR_ARGS bounds the
# effort where setup is known to be far off.
repair_timing_helper -max_buffer_percent 40 {*}[env_var_or_empty FLOW_REPAIR_ARGS]
detailed_placement
global_connect
