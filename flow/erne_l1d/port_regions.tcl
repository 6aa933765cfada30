# port registers beside their pins
# In the routed top of 49766a3, 118 of the 1,339 request-input registers stood
# more than 60 um from the south edge, 17 of them more than 270 um, pulled
# there by the logic that they feed. Every register that takes an input pin on
# its D pin, or drives an output pin, is placed here in a strip beside its pin:
# on the south and north edges the spine's strip is cut into bins along the
# edge, and the east pins' registers stand at the east end of the channel. In a
# bin the registers take every third free slot of the rows from the edge
# inward, in the order of their pins, and stay FIRM through global placement
# (released in global_place.tcl). Fences were tried first: the global placer
# counts the design's fixed cells into each fence and diverged (GPL-0304).
# Sourced by pins.tcl once the pins are placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
source [file join [file dirname [info script]] .. port_registers.tcl]

set bin_width [expr {round(8.0 * $dbu)}]
set clearance [expr {round(1.0 * $dbu)}]

# spine and channel
set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  lappend partitions [[$block findInst $name] getBBox]
}
set spine_left [tcl::mathfunc::max {*}[lmap box $partitions {expr {[$box xMax] < [$die xMax] / 2 ? [$box xMax] : 0}}]]
set spine_right [tcl::mathfunc::min {*}[lmap box $partitions {expr {[$box xMin] > [$die xMax] / 2 ? [$box xMin] : [$die xMax]}}]]
set east_boxes [lmap box $partitions {expr {[$box xMin] > [$die xMax] / 2 ? $box : [continue]}}]
set channel_bottom [tcl::mathfunc::min {*}[lmap box $east_boxes {$box yMax}]]
set channel_top [tcl::mathfunc::max {*}[lmap box $east_boxes {$box yMin}]]

# registers by edge and bin
# The last bin of a strip runs to the spine's edge.
# The hook is sourced inside a procedure, so the values that the procedures
# below share live in a namespace of their own.
set bin_count [expr {max(1, ($spine_right - $spine_left - 2 * $clearance) / $bin_width)}]
namespace eval ::port_regions {}
foreach name {block core spine_left spine_right clearance bin_width bin_count channel_bottom channel_top} {
  set ::port_regions::$name [set $name]
}
proc ::port_regions::bin_span {bin} {
  variable spine_left
  variable spine_right
  variable clearance
  variable bin_width
  variable bin_count
  set left [expr {$spine_left + $clearance + $bin * $bin_width}]
  set right [expr {$bin == $bin_count - 1 ? $spine_right - $clearance : $left + $bin_width}]
  return [list $left $right]
}
set bins [dict create]
foreach found [port_registers $block {req_* ret_* l2req_* fill_* tlb_* mmu_*}] {
  lassign $found register pin
  lassign [pin_centre $pin] x y
  switch [port_edge $block $pin] {
    south - north {
      set bin [expr {max(0, min(($x - $spine_left - $clearance) / $bin_width, $bin_count - 1))}]
      set key "[port_edge $block $pin] $bin"
      set order $x
    }
    east {
      set key "east 0"
      set order $y
    }
    default {
      utl::error FLW 991 "port register [$register getName] has its pin [$pin getName] on the [port_edge $block $pin] edge"
    }
  }
  dict lappend bins $key [list $order $register]
}

# free slots of each row: sites not covered by a fixed cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set ::port_regions::fixed_spans $fixed_spans
proc ::port_regions::free_span {y left right} {
  variable fixed_spans
  if {![dict exists $fixed_spans $y]} {
    return 1
  }
  foreach span [dict get $fixed_spans $y] {
    lassign $span fixed_left fixed_right
    if {$left < $fixed_right && $right > $fixed_left} {
      return 0
    }
  }
  return 1
}

# rows of a bin from the edge inward, with the bin's span on each
# The east registers share the channel's rows, each row taking a span at the
# core's east edge long enough for its share at its slot spacing.
proc ::port_regions::bin_rows {edge bin registers} {
  variable block
  variable core
  variable channel_bottom
  variable channel_top
  variable clearance
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    switch $edge {
      south - north {
        lassign [::port_regions::bin_span $bin] left right
        set left [expr {max($left, [$box xMin])}]
        set right [expr {min($right, [$box xMax])}]
        if {$right <= $left} {
          continue
        }
        set distance [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
      }
      east {
        if {[$box yMin] < $channel_bottom + $clearance || [$box yMax] > $channel_top - $clearance || [$box xMax] != [$core xMax]} {
          continue
        }
        set left [$box xMin]
        set right [$box xMax]
        set distance [$box yMin]
      }
    }
    lappend rows [list $distance [$box yMin] [$box xMin] $left $right [$row getOrient]]
  }
  if {$edge eq "east"} {
    variable east_length
    set width [tcl::mathop::+ 0 {*}[lmap register $registers {[$register getMaster] getWidth}]]
    set east_length [expr {round(($::port_regions::spacing + 1.5) * $width / max(1, [llength $rows]))}]
    set rows [lmap row $rows {lreplace $row 3 3 [expr {[lindex $row 4] - $east_length}]}]
  }
  return [lsort -integer -index 0 $rows]
}

# Filled at every second slot, the south strip was 11 um deep, and after the
# tree its first 10 um held 88% of cells (registers, their clock gates and
# hold buffers). Global routing then overflowed there, mostly on vertical
# layers. At every third slot the strip was 16.7 um deep and the overflow 678
# after 15 iterations, still in the first 10 um (9907c0d). At every fourth slot
# it is about 22 um deep, within the specification's 30 um of the pins.
set ::port_regions::spacing 3
set placed 0
set deepest [dict create south 0 north 0]
dict for {key members} $bins {
  lassign $key edge bin
  set registers [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
  set rows [::port_regions::bin_rows $edge $bin $registers]
  set index 0
  foreach row $rows {
    if {$index >= [llength $registers]} {
      break
    }
    lassign $row distance y origin left right orient
    set x [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
    set skip 0
    while {$index < [llength $registers]} {
      set register [lindex $registers $index]
      set width [[$register getMaster] getWidth]
      if {$x + $width > $right} {
        break
      }
      if {$skip || ![::port_regions::free_span $y $x [expr {$x + $width}]]} {
        set x [expr {$x + ($skip ? $width : $site_width)}]
        set skip [expr {max(0, $skip - 1)}]
        continue
      }
      $register setOrient $orient
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      if {$edge ne "east"} {
        dict set deepest $edge [expr {max([dict get $deepest $edge], $distance + [[$register getMaster] getHeight])}]
      }
      set x [expr {$x + $width}]
      set skip $::port_regions::spacing
      incr index
      incr placed
    }
  }
  if {$index < [llength $registers]} {
    utl::error FLW 992 "bin $edge $bin holds [llength $registers] port registers and room for $index"
  }
}
puts "port registers: $placed placed beside their pins in [dict size $bins] bins"
dict for {edge distance} $deepest {
  puts [format "port registers: %s strip %.2f um deep" $edge [expr {$distance / double($dbu)}]]
}

# The channel's placement blockage (macros.tcl) keeps the global placer out of
# the channel, and stops short of the east registers.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] eq "NULL" && [$box xMax] == [$core xMax] && [$box yMin] < $channel_top && [$box yMax] > $channel_bottom} {
    set east_length $::port_regions::east_length
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [expr {[$box xMax] - $east_length}] [$box yMax]
    odb::dbBlockage_destroy $blockage
    puts [format "port registers: the east channel's blockage ends %.2f um from the core's edge" [expr {$east_length / double($dbu)}]]
  }
}

# the south strip kept for the port registers during global placement
# After the tree of 04753aa, cells covered 86% of the first 10 um above the
# south pins and 71% of the next 10 um (port registers, the pair compares,
# chain and hold cells, clock cells), and global route overflowed there. The
# global placer puts no other cell in the spine's south strip; the blockage
# is taken away after global placement (global_place.tcl), and the
# legalizer, the repairs and the tree may then use the strip.
odb::dbBlockage_create $block $spine_left [$core yMin] $spine_right [expr {[$core yMin] + [dict get $deepest south]}]
puts [format "port registers: south strip blocked for the global placer, %.2f um deep" [expr {[dict get $deepest south] / double($dbu)}]]
