# partitions
# One abstract, placed in the four corners of the core: R0 on the east and MY on
# the west, so that the pins on its west edge face the spine. u_part0 is north-west,
# u_part1 north-east, u_part2 south-west and u_part3 south-east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set partition [[ord::get_db] findMaster erne_l1d_part]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
# Each partition's origin lies on a multiple of 0.192 um, the common pitch of M4
# and M6, so that its pins land on the top's tracks, and on the site grid across.
set step 0.192
set site 0.054
set west [expr {ceil($core_left / $site - 1e-6) * $site}]
set east [expr {floor(($core_right - $partition_width) / $site + 1e-6) * $site}]
set south [expr {ceil($core_bottom / $step - 1e-6) * $step}]
set north [expr {floor(($core_top - $partition_height) / $step + 1e-6) * $step}]

foreach {name x y orientation} [list \
  u_part0 $west $north MY \
  u_part1 $east $north R0 \
  u_part2 $west $south MY \
  u_part3 $east $south R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# tag banks
# Two columns of two banks in the spine centre, banks 0 and 1 on the west and 2 and
# 3 on the east, the lower bank to the south. A bank is four macros stacked by way.
# The west column is mirrored (MY), so that the pins of both columns face the
# compare logic and the micro-TLB between them. Each column stands 12 um inside the
# spine, which leaves a channel beside the partitions' pins.
set spine_left [expr {$west + $partition_width}]
set spine_right $east
set middle [expr {($core_bottom + $core_top) / 2.0}]

set macro_width 6.08
set column_inset 12.0

# M4 pins of the macros lie on the M4 tracks when a macro starts on a 2.16 um step
# (the common multiple of the row height and the M4 pitch). Six steps a macro leave
# 1.76 um between the supply bars of neighbouring macros.
set step 2.16
set macro_pitch [expr {6 * $step}]
set column_bottom [expr {floor(($middle - 4 * $macro_pitch) / $step) * $step}]

set column_left(west) [expr {$spine_left + $column_inset}]
set column_left(east) [expr {$spine_right - $column_inset - $macro_width}]
set column_orientation(west) MY
set column_orientation(east) R0

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_32x46"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_bank\\?\[([0-9])\\?\].*g_way\\?\[([0-9])\\?\]} $name -> bank way]} {
    utl::error FLW 951 "tag macro $name has no bank and way in its name"
  }
  set column [expr {$bank < 2 ? "west" : "east"}]
  set slot [expr {4 * ($bank % 2) + $way}]
  set y [expr {$column_bottom + $slot * $macro_pitch}]
  place_macro -macro_name $name -location [list $column_left($column) $y] -orientation $column_orientation($column)
  incr placed
}
if {$placed != 16} {
  utl::error FLW 952 "found $placed tag macros, not 16"
}

# channels and pin edges
# The channel between the north and south partitions of a side carries the nets
# of the east pins: with the placer's cells in it, the global route of 49766a3
# detoured those nets over the east partitions, which leave the top no
# east-west track (runs/top-grt.rst). Along each partition's pin edge a strip of
# the spine is kept for the nets that leave the pins. The global placer keeps
# its cells out of both (the strips read as full, though they allow 40%). The
# blockages become soft after placement repair (resize.tcl), so that buffers of
# the repairs can be legalized there: as hard ones, they left port buffers that
# the placer had put in the east channel out of the legalizer's reach. Made
# soft before global placement, they gave a placement whose repair ended 760 ps
# short, against about 150 ps at the start of repair with hard ones.
set edge_strip 6.0
set edge_density 40.0
set boxes {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  dict set boxes $name [[$block findInst $name] getBBox]
}
foreach {north south} {u_part0 u_part2 u_part1 u_part3} {
  set top [dict get $boxes $north]
  set bottom [dict get $boxes $south]
  if {[$top xMin] < [$core xMin] + [$top getDX] / 2} {
    odb::dbBlockage_create $block [$core xMin] [$bottom yMax] [expr {max([$top xMax], [$bottom xMax])}] [$top yMin]
  } else {
    odb::dbBlockage_create $block [expr {min([$top xMin], [$bottom xMin])}] [$bottom yMax] [$core xMax] [$top yMin]
  }
}
set strip [expr {round($edge_strip * $dbu)}]
foreach name {u_part0 u_part2} {
  set box [dict get $boxes $name]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  $blockage setMaxDensity $edge_density
}
foreach name {u_part1 u_part3} {
  set box [dict get $boxes $name]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setMaxDensity $edge_density
}
puts "macros: channels and pin edge strips of $edge_strip um blocked for the global placer"

# density screen beside the lower tag bank of the west column
# The coalescer's lane data select (about 1,400 OA33x2, OA222x2 and OA211x2
# cells on the entry data registers) lands here, in front of the bank's pins.
# Its OA33x2 cells are hard to reach on M2 and M3, and two detailed routes of
# ee33cb2 stalled on 150 to 340 violations there, with one site of padding at
# global route and without (runs/top-screen.rst). The screen lets the global
# placer fill about 35% of the field instead of 65%. At 80% the other cells left
# the field and the data select stayed as dense as before.
set screen_width 50.0
set screen_below 5.0
set screen_height 35.0
set screen_density 70.0
set bank_left {}
set bank_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    lappend bank_left [[$inst getBBox] xMax]
    lappend bank_bottom [[$inst getBBox] yMin]
  }
}
set x [tcl::mathfunc::max {*}$bank_left]
set y [expr {[tcl::mathfunc::min {*}$bank_bottom] - round($screen_below * $dbu)}]
set screen [odb::dbBlockage_create $block $x $y [expr {$x + round($screen_width * $dbu)}] [expr {$y + round($screen_height * $dbu)}]]
$screen setMaxDensity $screen_density
puts [format "macros: density screen of %.0f%% at (%.2f %.2f) beside tag bank 0" $screen_density [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
