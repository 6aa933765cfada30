# timing view of one corner, and the abstract, of a database with its clock tree
set views [open $::env(ABSTRACT_VIEWS)]
while {[gets $views line] >= 0} {
  if {[regexp "^$::env(ABSTRACT_CORNER)_LIB_FILES: (.*)\$" $line -> libraries]} {
    foreach library $libraries {
      read_liberty $library
    }
  }
}
close $views
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the routed database where given, else estimated with the clock
# wires on the layer of the tree
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The tree is built, and the view counts its latency from the clock pin.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIBERTY)

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
