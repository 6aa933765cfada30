set top $::env(IDLE_TOP)
set signoff $::env(IDLE_SIGNOFF)
set corner $::env(IDLE_CORNER)
set platform $::env(IDLE_PLATFORM)

# the Liberty files that sign-off reads at the typical corner, in every flavor, and the kit's macros
foreach flavor {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${flavor}_${corner}_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

foreach netlist $::env(IDLE_NETLISTS) {
  read_verilog $netlist
}
link_design $top
if {$::env(IDLE_PARASITICS) eq "extracted"} {
  read_spef $signoff/$top/parasitics/$corner.spef
  foreach block $::env(IDLE_BLOCKS) {
    foreach inst [get_cells -filter "ref_name == $block" *] {
      read_spef -path [get_full_name $inst] $signoff/$block/parasitics/$corner.spef
    }
  }
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) typical
foreach sdc $::env(IDLE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# activity of the window, which must reach 95% of the pins as in sign-off's power check
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
with_output_to_variable annotation {
  report_activity_annotation
}
puts $annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
  puts "idle_power: no activity annotation read"
  exit 1
}
set share [expr {100.0 * $annotated / ($annotated + $missing)}]
puts [format "idle_power: %s window, activity of %d of %d pins from the simulation (%.1f%%)" $::env(IDLE_WINDOW) \
  $annotated [expr {$annotated + $missing}] $share]

# unannotated pins by level, the top's own cells under the top's name
with_output_to_variable unannotated {
  report_activity_annotation -report_unannotated
}
set listing [open $::env(IDLE_UNANNOTATED) w]
puts $listing $unannotated
close $listing
set missing_by_level [dict create]
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match *: $name] || [regexp {^(vcd|unannotated|input|constant|clock)\s} $name]} {
    continue
  }
  set level $top
  set first [lindex [split $name /] 0]
  if {[llength [split $name /]] > 2 && [get_cells -quiet $first] ne ""} {
    set level $first
  }
  dict incr missing_by_level $level
}
dict for {level count} $missing_by_level {
  puts [format "idle_power: %s window, %d pins of %s without activity, listed in %s" $::env(IDLE_WINDOW) $count $level \
    $::env(IDLE_UNANNOTATED)]
}

if {$share < 95.0} {
  puts "idle_power: the simulation gives the activity of too few pins"
  exit 1
}
report_power
report_power -format json -digits 6 > $::env(IDLE_JSON)
