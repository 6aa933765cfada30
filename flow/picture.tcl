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
puts $script "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
close $script
gui::show "source $::env(PICTURE_PNG).tcl" false
file delete $::env(PICTURE_PNG).tcl
