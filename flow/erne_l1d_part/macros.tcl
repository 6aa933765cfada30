# data macro block
# Eight fakeram_256x64 form a block of two facing pairs of columns against the east
# edge of the core, centred north to south. A column holds one slice with row 0
# below row 1. The left column of a pair is mirrored (MY), so that the pins of both
# columns face the 12 um channel between them, where the row muxes and capture
# registers sit. Slices 0 and 1 form the west pair, 2 and 3 the east pair.
# Row 1 stands one step above row 0: its lowest output pin lies 48 nm over its
# bottom edge, and a wire to it abutting row 0's obstruction breaks the M4
# spacing rule for wide metal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set macro_width 16.72
set macro_height 42.0
set channel 12.0
set block_width [expr {4 * $macro_width + 2 * $channel}]
set block_left [expr {$core_right - $block_width}]

# M4 pins of the macros lie on the M4 tracks when the block starts on a 2.16 um
# step (the common multiple of the row height and the M4 pitch).
set step 2.16
set row_pitch [expr {$macro_height + $step}]
set block_bottom [expr {floor(($core_middle - $row_pitch) / $step) * $step}]

# column of each slice: left edge and orientation
set column_left(0) $block_left
set column_left(1) [expr {$block_left + $macro_width + $channel}]
set column_left(2) [expr {$block_left + 2 * $macro_width + $channel}]
set column_left(3) [expr {$block_left + 3 * $macro_width + 2 * $channel}]
set column_orientation(0) MY
set column_orientation(1) R0
set column_orientation(2) MY
set column_orientation(3) R0

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {row\\?\[([0-9])\\?\].*slice\\?\[([0-9])\\?\]} $name -> row slice]} {
    utl::error FLW 901 "data macro $name has no row and slice in its name"
  }
  set x [expr {$column_left($slice)}]
  set y [expr {$block_bottom + $row * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $column_orientation($slice)
  incr placed
}
if {$placed != 8} {
  utl::error FLW 902 "found $placed data macros, not 8"
}
