# outline from real sizes
# Two partitions stand on each side of the spine, north and south, with a channel
# between them. The partitions sit in the corners of the core, and the die is the
# core with a margin. The spine is as wide as the top's own cells need at the
# starting utilization below, counted from the synthesized netlist without the
# buffers that the floorplan removes, with each register grown to its scan flop
# or given its scan mux, and with the tag macros and their keep-outs. The channels between the partitions
# hold no cells (macros.tcl), so they do not count as spine area.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [$db findMaster erne_l1d_part]
if {$partition eq "NULL"} {
  utl::error FLW 941 "no abstract of erne_l1d_part is loaded"
}
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# At 0.50 the global route of the spine overflowed at the partitions' pin edges
# (runs/top-grt.rst).
set utilization 0.42
set halo 1.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "erne_l1d_part"} {
    continue
  } elseif {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + ([$master getWidth] / double($dbu) + 2 * $halo) * ([$master getHeight] / double($dbu) + 2 * $halo)}]
  } elseif {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive threshold]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set cell_area [expr {$cell_area + [$scan getWidth] * [$scan getHeight] / double($dbu) / $dbu}]
  } elseif {[regexp {^DFFASRHQNx[0-9]_ASAP7_75t_([A-Z]+)$} $name -> threshold]} {
    foreach part [list $master [$db findMaster AO22x1_ASAP7_75t_$threshold] [$db findMaster INVx1_ASAP7_75t_$threshold]] {
      set cell_area [expr {$cell_area + [$part getWidth] * [$part getHeight] / double($dbu) / $dbu}]
    }
  } elseif {![string match BUF* $name]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

# The floorplan snaps the core to whole rows and the macro script snaps the
# partitions to the pin tracks, which can take up to 0.4 um from the channel, so
# the channel stays within the specification's 12 um.
set channel 12.0
set margin 1.08
set die_height [expr {2 * ($margin + $partition_height) + $channel}]
set core_height [expr {$die_height - 2 * $margin}]
set spine_area [expr {$cell_area / $utilization + $macro_area}]
set spine [expr {ceil($spine_area / $core_height / 0.54) * 0.54}]

# The specification's outline goal (at most 98,000 um2 since the RTL freeze)
# bounds the spine, which then runs above the starting utilization above. The
# RTL changes listed since the freeze took the spine's cells from 14,475 to
# about 15,700 um2.
set area_goal 98000.0
set widest [expr {floor(($area_goal / $die_height - 2 * ($margin + $partition_width)) / 0.54) * 0.54}]
if {$spine > $widest} {
  puts [format "outline: spine %.2f um at %.0f%%, cut to %.2f um for the outline goal" $spine [expr {100 * $utilization}] $widest]
  set spine $widest
}
set die_width [expr {2 * ($margin + $partition_width) + $spine}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "outline: %.0f um2 of cells with scan, %.0f um2 of tag macros, spine %.2f um, partition %.3f x %.3f um" \
  $cell_area $macro_area $spine $partition_width $partition_height]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
