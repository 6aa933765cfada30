# timing at one corner, with one mode's constraints, and a picture
# With REPORT_TREE set the database has its clock tree, which the constraints and
# the timing then follow.
set views [open $::env(REPORT_VIEWS)]
while {[gets $views line] >= 0} {
  if {[regexp "^$::env(REPORT_CORNER)_LIB_FILES: (.*)\$" $line -> libraries]} {
    foreach library $libraries {
      read_liberty $library
    }
  }
}
close $views
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_TREE)]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_TREE)]} {
  # clock wires as the tree was built
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# summary
report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
if {[info exists ::env(REPORT_TREE)]} {
  report_clock_skew
  report_clock_min_period
}

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1

# picture
if {[info exists ::env(REPORT_IMAGE)]} {
  set script [open $::env(REPORT_IMAGE).tcl w]
  puts $script "gui::fit"
  puts $script "gui::set_display_controls {Nets/*} visible false"
  puts $script "gui::set_display_controls {Instances/Physical/*} visible false"
  puts $script "gui::set_display_controls {Misc/Instances/Names} visible false"
  puts $script "gui::set_display_controls {Misc/Instances/Pins} visible false"
  # the whole die, whatever the shape of the offscreen window
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  puts $script "save_image -area {$area} -resolution 0.27 $::env(REPORT_IMAGE)"
  close $script
  gui::show "source $::env(REPORT_IMAGE).tcl" false
  file delete $::env(REPORT_IMAGE).tcl
}
