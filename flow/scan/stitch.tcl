# scan chains
# The pins are placed with the floorplan, so the flow skips its placement without
# pins; a quick one gives the registers the places that the chains are ordered by.
# SCAN_CHAINS assigns the chains to clock ports (clk_core:8,9,10 clk_mmu:11), so
# that no chain mixes clocks. Within a clock the scan flops are grouped by the clock
# net that reaches them, so that a chain passes between a clock gate's registers
# and others only a few times: the tree balances gated and free branches coarsely,
# and each such step is a hold risk. Groups follow each other from the south, and
# within a group the flops are taken along bands 10 um high, west to east and east
# to west in turn. The order is cut into chains of equal length. SDFH has only QN,
# so each stage inverts the shifted bit. A register with an asynchronous set or
# reset shifts through the mux that swap.tcl put in front of it, and also has
# only QN.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -skip_io -density [place_density_with_lb_addon]

# clock port that reaches a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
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
  utl::error FLW 922 "no clock port reaches [[$iterm getInst] getName]/CLK"
}

# scan input of a scan flop, or of the mux in front of a register with an
# asynchronous pin
proc scan_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [$inst findITerm SI]
  }
  if {![string match DFFASR* $master]} {
    return NULL
  }
  set data [[$inst findITerm D] getNet]
  set driver [expr {$data eq "NULL" ? "NULL" : [$data getFirstOutput]}]
  if {$driver eq "NULL" || ![string match AO22* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 925 "[$inst getName] has an asynchronous pin and no scan mux"
  }
  return [[$driver getInst] findITerm B1]
}

# scan flops by clock port and clock net
set band [expr {10.0 * $dbu}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[scan_input $inst] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  set clock [$inst findITerm CLK]
  dict lappend groups [list [clock_root $clock] [[$clock getNet] getName]] [list $row $along $y $inst]
}

# flops of each clock port, groups from the south, each group in band order
set ordered [dict create]
dict for {key members} $groups {
  set middle [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  dict lappend ordered [lindex $key 0] [list $middle [lsort -integer -index 0 [lsort -integer -index 1 $members]]]
}

# chains of each clock port
set chain_flops [dict create]
set assigned {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port numbers
  set numbers [split $numbers ,]
  if {![dict exists $ordered $port]} {
    utl::error FLW 923 "SCAN_CHAINS names $port, which clocks no scan flop"
  }
  set flops {}
  foreach group [lsort -real -index 0 [dict get $ordered $port]] {
    foreach member [lindex $group 1] {
      lappend flops [lindex $member 3]
    }
  }
  set length [expr {int(ceil([llength $flops] / double([llength $numbers])))}]
  foreach number $numbers {
    dict set chain_flops $number [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
  }
  lappend assigned $port
}
dict for {port members} $ordered {
  if {$port ni $assigned} {
    utl::error FLW 924 "scan flops on $port have no chain in SCAN_CHAINS"
  }
}

# stitching
dict for {chain members} $chain_flops {
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  if {$input_term eq "NULL" || $output_term eq "NULL"} {
    utl::error FLW 921 "chain $chain has no scan_in or scan_out pin"
  }

  # A chain must not end on a synchronizer's first stage, whose output is read by
  # the second stage only.
  if {[string match *meta* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [$input_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input_term getName]]
    $input_term connect $previous
  }
  foreach flop $members {
    [scan_input $flop] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low: the tie cell goes and the port takes the last QN.
  set tied [$output_term getNet]
  $output_term disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $output_term connect $previous
  puts "scan: chain $chain [$input_term getName] to [$output_term getName], [llength $members] registers"
}
