# after the top's clock tree
# The eight spine root gates drive registers spread over the same spine, so the
# tree builder gives their trees the same branch points: in the tree of 8cabdc0,
# about 40 third-level buffers of the twelve trees stood within a few microns of
# (149, 144) um, and global routing left 3,201 of its 4,494 overflows in that
# one column of cells, all on clock nets. Each tree behind a root gate is moved
# here as a whole by an offset of its own, from a grid of twelve 1.296 um steps
# in x and four in y, so that its trunks take their own tracks. A register's
# clock wire grows by 7.2 um at most, about 1 ps. The placer legalizes the
# buffers after the repair that follows (flow/post_cts.tcl), which the top shares
# with the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the clock buffers and inverters that a net feeds, through buffers and inverters
proc tree_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && ![$term isClocked]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      if {[$inst isFixed]} {
        continue
      }
      lappend cells $inst
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $cells
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && ([string match u_gate_* [$inst getName]] || [string match g_part_gate* [$inst getName]])} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] != 12} {
  utl::error FLW 974 "found [llength $gates] root clock gates, not 12"
}

set step [expr {round(1.296 * $dbu)}]
set index 0
set moved 0
foreach name [lsort $gates] {
  set gate [$block findInst $name]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 975 "root clock gate $name drives nothing"
  }
  set cells [tree_cells $net]
  set dx [expr {round(($index - 5.5) * $step)}]
  set dy [expr {round((($index % 4) - 1.5) * $step)}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x + $dx, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y + $dy, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "cts: tree of $name, [llength $cells] buffers moved by [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] um"
  incr moved [llength $cells]
  incr index
}
puts "cts: $moved clock buffers moved with their root gates' trees"

# long clock nets and inferred clock gates
# The shared script below hangs the SRAM clock pins on the tree, reads the
# constraints with the tree built and then repairs. The long clock nets are
# split once the SRAM clock buffers are on them (split_clocks.tcl), and the
# inferred gates must be on the mean arrival before the repair, so the repair
# is wrapped to run both first.
#
# Setup and hold are repaired in two calls. Setup repair is bounded by
# FLOW_REPAIR_ARGS (cts.mk); in one call the same bound of 300 iterations ended
# hold repair too: on the tree of fa8628b it stopped after 332 buffers with hold
# at -167.7 ps. Hold repair runs unbounded, with the library's hold buffers
# (HB2xp67 to HB4xp67) allowed for it alone: at FF an HB4xp67 delays about
# 38 ps for 0.102 um2, a BUFx2 about 17 ps for 0.073 um2, so the request
# inputs' chains take about a third of the cells. The platform's ban on the
# fractional drive cells stands for every other step.
# hold at the input registers
# An address bit feeds its register and the lane-pair compares. Left to the
# resizer, the hold delay went on the shared net and took the compares' setup
# from -45 to -105 ps at SS on the trial of 0c604a3. Each input register that
# misses hold gets its delay cells at its own data pin instead, one HB4xp67 a
# round. An HB4xp67 adds 50 to 62 ps at FF and 140 to 168 ps at SS in these
# chains (81662a3), and with a guard of 20 ps of setup taken before the cell
# the third round took accept_data[385] from hold +56 ps at FF (two cells) to
# +117 ps and its setup to -94 ps at SS. A cell is therefore added only where
# setup keeps 20 ps after it, counted as 180 ps at SS.
proc ::port_hold_chains {} {
  set chained 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [lmap path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                          -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}]
    set pins {}
    foreach pin $ends {
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup] && $setup > 200} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      incr chained
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name hold_port_$chained -net_name hold_port_net_$chained
    }
    estimate_parasitics -placement
    puts "cts: round $round of the input chains, [llength $pins] delay cells"
  }
}

rename ::repair_timing_helper ::repair_timing_helper_stock
proc ::repair_timing_helper {args} {
  source [file join $::env(PROJECT_ROOT) flow erne_l1d split_clocks.tcl]
  source [file join $::env(PROJECT_ROOT) flow erne_l1d gate_clocks.tcl]
  estimate_parasitics -placement
  ::repair_timing_helper_stock -setup {*}$args
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  port_hold_chains
  # The nets that the pin buffers drive reach the pair compares too, so the
  # hold repair leaves them alone. It leaves the ports' own nets alone as
  # well: each meets only its port buffer, which is kept, and on the tree of
  # 5c3570a the repair stopped on the first of them with RSZ-3009 (no load to
  # buffer on l2req_credit).
  set shared [get_nets -quiet port_buffer_net_*]
  # (A port's net is found from its buffer's pin: get_nets -of_objects takes
  # no port, STA-0100.)
  foreach term [[ord::get_db_block] getBTerms] {
    set port_net [$term getNet]
    if {$port_net eq "NULL" || [$term getIoType] ne "INPUT" || [string match clk_* [$term getName]]} {
      continue
    }
    foreach iterm [$port_net getITerms] {
      lappend shared [get_nets -of_objects [get_pins [string map {\[ \\[ \] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength $shared]} {
    set_dont_touch $shared
  }
  # Should the repair still stop on such a net, the stage goes on with the
  # hold that is left, for the repair on the routed database, and says so.
  if {[catch {::repair_timing_helper_stock -hold {*}$::env(FLOW_HOLD_REPAIR_ARGS)} message]} {
    puts "cts: hold repair stopped, hold left at [format %.1f [worst_slack -min]] ps: $message"
  }
  if {[llength $shared]} {
    unset_dont_touch $shared
  }
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts "cts: $hold_buffers hold buffers after the tree"
  source [file join $::env(PROJECT_ROOT) flow erne_l1d port_nets.tcl]
  port_nets_check cts 0
}

source [file join $::env(PROJECT_ROOT) flow post_cts.tcl]
