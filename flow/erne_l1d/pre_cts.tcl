# before the top's clock tree
# The SRAM clock pins are set aside as in the partition (flow/pre_cts.tcl), and
# the root gates of the plan get a stronger cell.
source [file join $::env(PROJECT_ROOT) flow pre_cts.tcl]

set block [ord::get_db_block]

# root gates
# Synthesis gives the root gates of the plan the smallest gate; the one in front
# of each partition drove the partition's clock pin with a 260 ps slew in the
# tree of 49766a3. They are given a stronger gate of the same family.
set root_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set root_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && ([string match u_gate_* [$inst getName]] || [string match g_part_gate* [$inst getName]])} {
    $inst swapMaster $root_gate
    incr root_count
  }
}
if {$root_count != 12} {
  utl::error FLW 973 "found $root_count root clock gates, not 12"
}
puts "cts: $root_count root clock gates on [$root_gate getName]"

# inferred clock gates split by location
# Synthesis gives each enable one gate, up to 1,442 registers, and the tree
# builder then hangs the gate four levels above its registers, about 350 ps
# before the mean arrival. An enable from the request inputs, which arrive 450 ps
# into the cycle, then missed the gate's setup by 112 ps in the tree of this
# flow, and the gate's registers took the late branch that the request inputs'
# hold missed. Each inferred gate with more than 24 registers is therefore split
# into copies on the same clock, enable and test inputs, one for each group of at
# most 24 registers by location, placed at the group's centre; the tree then
# ends on the copies and each drives its registers directly.
set cluster_size 24

proc sink_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 $half-1] $size] [sink_groups [lrange $sorted $half end] $size]]
}

set split_gates 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]
      || [string match u_gate_* [$inst getName]] || [string match g_part_gate* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $cluster_size} {
    continue
  }
  set groups [sink_groups $sinks $cluster_size]
  set number 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$number == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_split$number"]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_split$number"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr number
  }
  incr split_gates
}
puts "cts: $split_gates inferred clock gates split into $copies more copies of at most $cluster_size registers"

# The copies' enable nets now reach up to 60 gates across the spine. Left to the
# timing repair after the tree, one such net started it at -882 ps, so they are
# buffered here as the placement's repair buffered every other net.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
