# long clock nets
# The tree builder ends its H-tree when a branch point has at most 15 sinks, and
# joins those sinks to the branch point by one unbuffered net: on the tree of
# 4741a91, clknet_1_0_0_clk_core_regs spread 159 um over eight leaf buffers,
# and with global routing its far leaf's input came 190 ps after the driver at
# FF with a 572 ps slew. Each clock net with a sink farther than
# CLOCK_SPLIT_DISTANCE um from its driver is split here: its sinks are grouped
# within CLOCK_SPLIT_RADIUS um, and every group is driven through the same
# number of buffers, one for each CLOCK_SPLIT_STEP um to the farthest group,
# laid along the path from the driver to the group's centre. The groups near the
# driver get their buffers beside it, so that every sink of the net keeps the
# same number of stages. Where CLOCK_SPLIT_SIBLINGS is set, the other nets
# below the same parent take the same stages. Taking the same stages over
# each level of a root's tree instead added 2,166 buffers and spread the
# registers' clock over 518 ps at SS on the global route of 4741a91 (runs
# record Top long clock nets split, judged at global route).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_distance [expr {$::env(CLOCK_SPLIT_DISTANCE) * $dbu}]
set ::split_radius [expr {$::env(CLOCK_SPLIT_RADIUS) * $dbu}]
set split_step [expr {$::env(CLOCK_SPLIT_STEP) * $dbu}]
set split_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
if {$split_master eq "NULL"} {
  utl::error FLW 960 "no clock split buffer $::env(CLOCK_SPLIT_BUFFER)"
}
set ::split_core [$block getCoreArea]

proc split_place {inst x y} {
  set master [$inst getMaster]
  set x [expr {round(min(max($x, [$::split_core xMin]), [$::split_core xMax] - [$master getWidth]))}]
  set y [expr {round(min(max($y, [$::split_core yMin]), [$::split_core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the net above a clock net: the net at its driver's clock or data input
proc split_parent {net} {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [[$input getNet] getName]
    }
  }
  return ""
}

# groups of a net's sinks, each seeded by the farthest sink left: {members cx cy distance}
proc split_groups {net} {

  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x0 y0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
  }
  set sinks [lsort -real -decreasing -index 3 $sinks]
  set groups {}
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] seed sx sy
    set members {}
    set rest {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= $::split_radius} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members])}]
    lappend groups [list $members $cx $cy [expr {abs($cx - $x0) + abs($cy - $y0)}]]
  }
  return [list $x0 $y0 $groups]
}

# nets to split, and the stages that each needs
set needs [dict create]
set children [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set parent [split_parent $net]
  dict lappend children $parent $net
  set far 0
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
  }
  if {$far > $split_distance} {
    lassign [split_groups $net] x0 y0 groups
    set farthest [tcl::mathfunc::max {*}[lmap g $groups {lindex $g 3}]]
    dict set needs [$net getName] [expr {max(1, int(ceil($farthest / double($split_step))))}]
  }
}
# Where CLOCK_SPLIT_SIBLINGS is set, the other nets below the same parent take
# the same stages, so that a split net's sinks are not late against theirs.
set plan [dict create]
dict for {name stages} $needs {
  set net [$block findNet $name]
  set siblings [list $net]
  if {[info exists ::env(CLOCK_SPLIT_SIBLINGS)] && $::env(CLOCK_SPLIT_SIBLINGS)} {
    set siblings [dict get $children [split_parent $net]]
  }
  foreach sibling $siblings {
    set key [$sibling getName]
    if {![dict exists $plan $key] || [dict get $plan $key] < $stages} {
      dict set plan $key $stages
    }
  }
}

set split_nets 0
set split_buffers 0
dict for {name stages} $plan {
  set net [$block findNet $name]
  lassign [split_groups $net] x0 y0 groups
  incr split_nets
  foreach group $groups {
    lassign $group members cx cy d
    set input_net $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      incr split_buffers
      set buffer_name "clksplit_${split_buffers}"
      set buffer [odb::dbInst_create $block $split_master $buffer_name]
      set output_net [odb::dbNet_create $block "${buffer_name}_net"]
      $output_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $output_net
      # along the path, x first and then y
      set along [expr {$d * $stage / double($stages)}]
      set run_x [expr {abs($cx - $x0)}]
      if {$along <= $run_x} {
        set bx [expr {$x0 + ($cx >= $x0 ? 1 : -1) * $along}]
        set by $y0
      } else {
        set bx $cx
        set by [expr {$y0 + ($cy >= $y0 ? 1 : -1) * ($along - $run_x)}]
      }
      split_place $buffer $bx $by
      set input_net $output_net
    }
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  puts [format "cts: %s split, %d groups through %d stages" $name [llength $groups] $stages]
}
puts "cts: $split_nets clock nets split with $split_buffers buffers"
