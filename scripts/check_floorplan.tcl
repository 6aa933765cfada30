# usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB (a placed
# database) and, for the partition, CHECK_SYNTH_STAT (the synthesis statistics of
# the same run).
# Holds a placed level to the floorplan and scan targets of the specification:
# starting utilization, channels, keep-outs and taps, pin sides and layers, macro
# orientation, routing layers and scan chains.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures {}

# targets of each level
# The partition has a starting utilization and its pins on its west edge, which
# faces the spine in both orientations. The top has its pins on three edges of the
# spine and the channel, and places the partitions and the tag columns.
set halo 1.0
set tap_distance 30.0
set channel_limit 12.0
switch $design {
  erne_l1d_part {
    set utilization_target 54.0
    set utilization_tolerance 1.5
    set pin_edges {west {M4 M6} {*}}
    set top_routing_layer M6
    set top_supply_layer M6
    set chains {0 clk_core 1 clk_core}
  }
  erne_l1d {
    set pin_edges {
      south {M3 M5 M7} {req_* ret_* clk_core rst_core_n}
      north {M3 M5 M7} {l2req_* fill_* scan_* test_mode}
      east {M4 M6} {tlb_* mmu_* clk_mmu rst_mmu_n}
    }
    set top_routing_layer M7
    set top_supply_layer M9
    set chains {8 clk_core 9 clk_core 10 clk_core 11 clk_mmu}
    set port_patterns {req_* ret_* l2req_* fill_* tlb_* mmu_*}
    set port_distance 30.0
  }
  default {
    utl::error FLW 931 "check_floorplan has no targets for $design"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps_y {box other} {
  return [expr {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]}]
}

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# starting utilization
# Standard cells of the synthesized netlist, without the buffers that the flow
# removes before placement, and the macros as drawn, over the core.
if {[info exists utilization_target]} {
  set statistics [open $::env(CHECK_SYNTH_STAT)]
  set cell_area 0.0
  while {[gets $statistics line] >= 0} {
    if {[regexp {^\s+([0-9]+)\s+([0-9][0-9.eE+-]*)\s+(\S+_ASAP7_\S+)$} $line -> count area cell] && ![string match BUF* $cell]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $statistics
  if {$cell_area == 0.0} {
    lappend failures "no standard cells read from $::env(CHECK_SYNTH_STAT)"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "check_floorplan: starting utilization %.1f%% (%.0f um2 of cells, %.0f um2 of macros, core %.2f x %.2f um)" \
    $utilization $cell_area $macro_area [microns [$core dx]] [microns [$core dy]]]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend failures [format "starting utilization %.1f%%, target %.0f%%" $utilization $utilization_target]
  }
}

# data macros and their channels
# Each data macro's pins (on the left edge of its master) must face a channel of at
# most the limit, with the facing macro's pins across it.
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set facing_west [expr {[$inst getOrient] in {R0 MX}}]
  set nearest ""
  set gap 1e9
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || ![overlaps_y $box $other_box]} {
      continue
    }
    set distance [expr {$facing_west ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  set name [$inst getName]
  if {$nearest eq ""} {
    lappend failures "macro $name ([$inst getOrient]) has its pins toward the outline, not a channel"
    continue
  }
  if {[microns $gap] > $channel_limit + 0.001} {
    lappend failures [format "macro %s faces a channel of %.2f um" $name [microns $gap]]
  }
  if {[expr {[$nearest getOrient] in {R0 MX}}] == $facing_west} {
    lappend failures "macro $name and [$nearest getName] across its channel do not face each other"
  }
}

# partitions and tag columns
# Partition p stands in its corner (0 north-west, 1 north-east, 2 south-west, 3
# south-east), MY on the west and R0 on the east, so that its pins face the spine.
# The channel between the north and south partitions of a side is at most the
# limit. Tag macros on the west of the spine are MY and those on the east R0, so
# that the two columns face each other.
set partitions [dict create]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x}]
  set wanted [expr {$west ? "MY" : "R0"}]
  if {$master eq "erne_l1d_part"} {
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y}]
    set corner [expr {2 * (1 - $north) + (1 - $west)}]
    if {[$inst getName] ne "u_part$corner"} {
      lappend failures "partition [$inst getName] stands in the corner of u_part$corner"
    }
    if {[$inst getOrient] ne $wanted} {
      lappend failures "partition [$inst getName] is [$inst getOrient], not $wanted"
    }
    dict set partitions [$inst getName] $box
  } elseif {$master eq "fakeram_32x46" && [$inst getOrient] ne $wanted} {
    lappend failures "tag macro [$inst getName] is [$inst getOrient], not $wanted"
  }
}
if {$design eq "erne_l1d"} {
  if {[dict size $partitions] != 4} {
    lappend failures "[dict size $partitions] partitions, not 4"
  } else {
    foreach {north south} {u_part0 u_part2 u_part1 u_part3} {
      set channel [microns [expr {[[dict get $partitions $north] yMin] - [[dict get $partitions $south] yMax]}]]
      puts [format "check_floorplan: channel between %s and %s %.2f um" $north $south $channel]
      if {$channel > $channel_limit + 0.001 || $channel <= 0} {
        lappend failures [format "channel between %s and %s is %.2f um" $north $south $channel]
      }
    }
  }
}

# keep-outs and taps
# Rows are cut around the macros, so no cell can come within the halo of one. Every
# site of a row lies within the kit's distance of a tap in that row, which ties both
# wells of the row; short rows beside a macro are covered by their end taps.
set bloat [expr {round(($halo - 0.01) * $dbu)}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $bloat && [$box xMin] < [$macro_box xMax] + $bloat
        && [$box yMax] > [$macro_box yMin] - $bloat && [$box yMin] < [$macro_box yMax] + $bloat} {
      lappend failures "row [$row getName] comes within $halo um of macro [$macro getName]"
    }
  }
  set row_taps {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  set row_taps [lsort -integer $row_taps]
  if {![llength $row_taps]} {
    incr untapped
    continue
  }
  set reach [expr {round($tap_distance * $dbu)}]
  set covered [expr {[$box xMin] >= [lindex $row_taps 0] - $reach && [$box xMax] <= [lindex $row_taps end] + $reach}]
  foreach left [lrange $row_taps 0 end-1] right [lrange $row_taps 1 end] {
    if {$right - $left > 2 * $reach} {
      set covered 0
    }
  }
  if {!$covered} {
    incr untapped
  }
}
if {$untapped} {
  lappend failures "$untapped rows have sites more than $tap_distance um from a tap"
}


# pins
# Every signal pin lies on the edge of its group, on one of that edge's layers. In
# the partition the returns lie south of the commands and the commands south of
# the fill pins. In the top the lanes follow each other from the west, clk_core
# stands at the centre line, and the east pins lie in the channel.
proc pin_edge {name} {
  global pin_edges
  foreach {edge layers patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $edge $layers]
      }
    }
  }
  return {}
}

set spans [dict create]
set centres [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_edge $name]
  if {![llength $side]} {
    lappend failures "pin $name belongs to no edge"
    continue
  }
  lassign $side edge layers
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend failures "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend failures "pin $name is on $layer"
      }
      switch $edge {
        west {set on [expr {[$box xMin] == [$die xMin]}]}
        east {set on [expr {[$box xMax] == [$die xMax]}]}
        south {set on [expr {[$box yMin] == [$die yMin]}]}
        north {set on [expr {[$box yMax] == [$die yMax]}]}
      }
      if {!$on} {
        lappend failures "pin $name is not on the $edge edge"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set centres $name [list $x $y]
      set group [lindex [split $name _] 0]
      if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
      } else {
        dict set spans $group [list $y $y]
      }
    }
  }
}

if {$design eq "erne_l1d_part"} {
  foreach {lower upper} {ret cmd cmd fill} {
    if {![dict exists $spans $lower] || ![dict exists $spans $upper]} {
      lappend failures "no $lower or $upper pins"
    } elseif {[lindex [dict get $spans $lower] 1] >= [lindex [dict get $spans $upper] 0]} {
      lappend failures "$lower pins are not all south of the $upper pins"
    }
  }
}

if {$design eq "erne_l1d"} {
  set previous ""
  for {set lane 0} {$lane < 16} {incr lane} {
    set xs {}
    for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
      lappend xs [lindex [dict get $centres "req_addr\[$bit\]"] 0]
    }
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
      lappend xs [lindex [dict get $centres "ret_data\[$bit\]"] 0]
    }
    set span [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    if {$previous ne "" && [lindex $span 0] <= [lindex $previous 1]} {
      lappend failures "lane $lane pins are not all east of lane [expr {$lane - 1}]"
    }
    set previous $span
  }
  foreach name {clk_core rst_core_n} {
    set offset [microns [expr {abs([lindex [dict get $centres $name] 0] - $middle_x)}]]
    if {$offset > 5.0} {
      lappend failures [format "%s stands %.1f um from the centre line" $name $offset]
    }
  }
  set channel_low [[dict get $partitions u_part3] yMax]
  set channel_high [[dict get $partitions u_part1] yMin]
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[lindex [pin_edge $name] 0] eq "east" && [dict exists $centres $name]} {
      set y [lindex [dict get $centres $name] 1]
      if {$y < $channel_low || $y > $channel_high} {
        lappend failures "pin $name is not in the channel of the east edge"
      }
    }
  }
}

# routing layers
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  lappend failures "routing reaches level [$block getMaxRoutingLayer], not $top_routing_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend failures "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# scan chains
# Each chain is traced from its scan_in pin through SI and QN to its scan_out pin,
# through the buffers that placement and repair put on the way. Every scan flop
# must be on exactly one chain of its own clock and shift on scan_en. Registers
# with an asynchronous set or reset have no scan twin in the kit and shift
# through a mux (an AO22) in front of D, whose B pair takes SI and scan_en.
# In the top, chains 2p and 2p+1 pass through partition p.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach term [$net getBTerms] {
    lappend found $term
  }
  return $found
}

# register with an asynchronous pin that a scan mux feeds, through buffers, or
# NULL
proc muxed_flop {mux} {
  set output [[$mux findITerm Y] getNet]
  if {$output eq "NULL"} {
    return NULL
  }
  foreach load [loads $output] {
    if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "D"
        && [string match DFFASR* [[[$load getInst] getMaster] getName]]} {
      return [$load getInst]
    }
  }
  return NULL
}

proc source_port {net} {
  foreach term [$net getBTerms] {
    return [$term getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_buffer $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_port [$input getNet]]
        }
      }
    }
  }
  return ""
}

# clock port that reaches a clock pin, through clock gates and the clock tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
set plain_flops {}
set enable_sources [dict create]
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match AO22* [[$inst getMaster] getName]] && [set flop [muxed_flop $inst]] ne "NULL"} {
    dict set muxes $flop $inst
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    set enables [list [[$inst findITerm SE] getNet]]
  } elseif {[string match DFF* $master_name] && [dict exists $muxes $inst]} {
    set mux [dict get $muxes $inst]
    set enables [list [[$mux findITerm B1] getNet] [[$mux findITerm B2] getNet]]
  } elseif {[string match DFF* $master_name]} {
    lappend plain_flops [$inst getName]
    continue
  } else {
    continue
  }
  incr scan_flops
  set shifts 0
  foreach enable $enables {
    if {$enable eq "NULL"} {
      continue
    }
    if {![dict exists $enable_sources $enable]} {
      dict set enable_sources $enable [source_port $enable]
    }
    if {[dict get $enable_sources $enable] eq "scan_en"} {
      set shifts 1
    }
  }
  if {!$shifts} {
    lappend failures "scan flop [$inst getName] does not shift on scan_en"
  }
}
if {[llength $plain_flops]} {
  lappend failures "[llength $plain_flops] registers have no scan, first [lindex $plain_flops 0]"
}

set chained 0
dict for {chain clock} $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    lappend failures "chain $chain has no scan_in or scan_out pin"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  set ended 0
  set foreign 0
  while {$length <= $scan_flops} {
    set next {}
    foreach load [loads $net] {
      if {$load eq $output} {
        set ended 1
      } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] in {B1 B2}
          && [string match AO22* [[[$load getInst] getMaster] getName]]} {
        set flop [muxed_flop [$load getInst]]
        if {$flop ne "NULL"} {
          lappend next $flop
        }
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set last [lindex $next 0]
    if {[clock_root [$last findITerm CLK]] ne $clock} {
      incr foreign
    }
    set net [[$last findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    lappend failures "chain $chain breaks after $length registers"
    continue
  }
  if {$foreign} {
    lappend failures "chain $chain holds $foreign registers not clocked by $clock"
  }
  if {$last ne "" && [string match *meta* [$last getName]]} {
    lappend failures "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "check_floorplan: chain $chain holds $length registers on $clock"
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend failures "$chained of $scan_flops scan flops are on the chains"
}

if {$design eq "erne_l1d"} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set partition [$block findInst "u_part[expr {$chain / 2}]"]
    set local [expr {$chain % 2}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set reached 0
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach load [loads [$input getNet]] {
        if {[string match *ITerm* $load] && [$load getInst] eq $partition && [[$load getMTerm] getName] eq "scan_in\[$local\]"} {
          set reached 1
        }
      }
    }
    set driven 0
    set partition_output [$partition findITerm "scan_out\[$local\]"]
    if {$output ne "NULL" && $partition_output ne "NULL" && [$partition_output getNet] ne "NULL"} {
      set driven [expr {$output in [loads [$partition_output getNet]]}]
    }
    if {!$reached || !$driven} {
      lappend failures "chain $chain does not pass through [$partition getName] chain $local"
    }
  }
}

# port registers
# In the top every register that takes or drives a signal pin stands within the
# distance of that pin, from the pin's centre to the register's (Manhattan). The
# partition's command, fill and return registers stand beside the data macros
# that they address or read, and are not bounded.
if {[info exists port_patterns]} {
  source [file join [file dirname [file normalize [info script]]] .. flow port_registers.tcl]
  set port_registers [port_registers $block $port_patterns]
  if {![llength $port_registers]} {
    lappend failures "no port register found"
  }
  set far 0
  set farthest 0.0
  foreach found $port_registers {
    lassign $found register term
    lassign [pin_centre $term] pin_x pin_y
    set box [$register getBBox]
    set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $port_distance} {
      if {$far < 5} {
        lappend failures [format "port register %s stands %.1f um from its pin %s" [$register getName] $distance [$term getName]]
      }
      incr far
    }
  }
  puts [format "check_floorplan: %d port registers, farthest %.1f um from its pin (at most %.0f um)" \
    [llength $port_registers] $farthest $port_distance]
  if {$far > 5} {
    lappend failures "[expr {$far - 5}] more port registers beyond $port_distance um"
  }
} else {
  puts "check_floorplan: port registers of $design not bounded"
}

foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_floorplan: PASS ($design)"
