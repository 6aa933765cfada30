# before the top's detailed route, on a top started from early partition views
# The partition's abstract obstructs, on each layer that it uses, the box around
# all of its shapes. Written from the partition's tree database
# (FLOW_ABSTRACT_SOURCE=4_cts), that box ends 1.0 um short of the routed
# partition's at the edge away from the pins and 0.5 um at the bottom, where
# the routed partition has wires on M2 to M5. So that the top's wires keep clear
# of them, the obstructions of the final abstract (PART_FINAL_LEF) are added to
# the partition's master here. With the top built on the final views, they are
# the master's own and this adds nothing new.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster erne_l1d_part]
if {$master eq "NULL"} {
  puts "footprint: no partition in [$block getName]"
  return
}
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

set lef [open $::env(PART_FINAL_LEF)]
set text [read $lef]
close $lef
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
  utl::error FLW 976 "$::env(PART_FINAL_LEF) has no obstructions"
}

set added 0
set layer NULL
foreach line [split $obstructions "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 977 "layer $name of $::env(PART_FINAL_LEF) is not in the technology"
    }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$layer eq "NULL"} {
      utl::error FLW 978 "a rectangle of $::env(PART_FINAL_LEF) has no layer"
    }
    odb::dbBox_create $master $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr added
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 979 "unread line in the obstructions of $::env(PART_FINAL_LEF): $line"
  }
}
if {$added == 0} {
  utl::error FLW 980 "$::env(PART_FINAL_LEF) gave no obstruction"
}
puts "footprint: $added obstructions of the final abstract added to [$master getName]"
