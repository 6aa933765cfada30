# picture of a database, with its routing when PICTURE_ROUTING is set
read_db $::env(PICTURE_ODB)
set script [open $::env(PICTURE_PNG).tcl w]
puts $script "gui::fit"
if {![info exists ::env(PICTURE_ROUTING)]} {
  puts $script "gui::set_display_controls {Nets/*} visible false"
}
puts $script "gui::set_display_controls {Instances/Physical/*} visible false"
puts $script "gui::set_display_controls {Misc/Instances/Names} visible false"
puts $script "gui::set_display_controls {Misc/Instances/Pins} visible false"
# the whole die, whatever the shape of the offscreen window
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
puts $script "save_image -area {$area} -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
close $script
gui::show "source $::env(PICTURE_PNG).tcl" false
file delete $::env(PICTURE_PNG).tcl
