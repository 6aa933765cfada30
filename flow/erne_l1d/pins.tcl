# pins
# Lane pins on the south edge of the spine in lane order, lane 0 at the west, with
# the request's common pins, clk_core and rst_core_n at the centre line. L2 request,
# scan and fill pins on the north edge of the spine. L2 TLB and shootdown pins with
# clk_mmu and rst_mmu_n on the east edge in the channel between the partitions.
# Each edge offers every second track of its layers, apart from tracks beside the
# supply straps, and the pins are spread over those slots in order.
# The pins keep off the straps, so they are placed once the grid is built
# (POST_PDN_TCL). Sourced as the footprint before that, the script does nothing,
# and tells the flow so that the design places its own pins.
set block [ord::get_db_block]
set supply [$block findNet VDD]
if {$supply eq "NULL" || ![llength [$supply getSWires]]} {
  puts "pins: placed after the supply grid"
  return
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# pin names of a port, in bit order
proc port_bits {block name} {
  set bits {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      lappend bits [list 0 $term_name]
    } elseif {[regexp [format {^%s\[([0-9]+)\]$} $name] $term_name -> index]} {
      lappend bits [list $index $term_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 961 "no pin named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# bits of a bus from index low to high
proc bus_range {block name low high} {
  return [lrange [port_bits $block $name] $low $high]
}

# slots between two coordinates (dbu) on the given layers, as {position layer}
# sorted by position; a track is taken unless a supply strap on its layer crosses
# it within 2 um of the edge at the given coordinate
proc edge_slots {layers low high edge} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set keep_out {}
    set clearance [expr {round(0.15 * $dbu)}]
    set reach [expr {round(2.0 * $dbu)}]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          if {$vertical} {
            if {[$box yMin] > $edge + $reach || [$box yMax] < $edge - $reach} {
              continue
            }
            lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
          } else {
            if {[$box xMin] > $edge + $reach || [$box xMax] < $edge - $reach} {
              continue
            }
            lappend keep_out [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
          }
        }
      }
    }
    set index 0
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      if {[incr index] % 2} {
        continue
      }
      set free 1
      foreach range $keep_out {
        if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# place pins in order on an edge (south, north or east), spread over its slots
proc place_edge {edge pins slots} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    utl::error FLW 962 "$count pins for [llength $slots] slots on the $edge edge"
  }
  set length 0.2
  set step [expr {[llength $slots] / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$position / double($dbu)}]
    switch $edge {
      south {
        set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]]
        set size [list $width $length]
      }
      north {
        set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]
        set size [list $width $length]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]
        set size [list $length $width]
      }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $size
  }
}

# spine and channel
# The pins are placed before the macros, so the partitions' places are taken from
# the core and the abstract's size, as the macro script places them.
set partition [[ord::get_db] findMaster erne_l1d_part]
set spine_left [expr {[$core xMin] + [$partition getWidth]}]
set spine_right [expr {[$core xMax] - [$partition getWidth]}]
set channel_bottom [expr {[$core yMin] + [$partition getHeight]}]
set channel_top [expr {[$core yMax] - [$partition getHeight]}]
set clear [expr {round(0.5 * $dbu)}]

# south edge: lanes 0 to 7, common pins with the clock and reset at the centre,
# lanes 8 to 15
proc lane_pins {block lane} {
  set pins [bus_range $block req_lane_valid $lane $lane]
  lappend pins {*}[bus_range $block req_addr [expr {48 * $lane}] [expr {48 * $lane + 47}]]
  lappend pins {*}[bus_range $block req_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  lappend pins {*}[bus_range $block req_mask [expr {4 * $lane}] [expr {4 * $lane + 3}]]
  lappend pins {*}[bus_range $block ret_lane_valid $lane $lane]
  lappend pins {*}[bus_range $block ret_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  return $pins
}
set south_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend south_pins {*}[lane_pins $block $lane]
}
foreach name {req_valid req_op req_id req_ready} {
  lappend south_pins {*}[port_bits $block $name]
}
lappend south_pins clk_core rst_core_n
foreach name {ret_valid ret_kind ret_id} {
  lappend south_pins {*}[port_bits $block $name]
}
for {set lane 8} {$lane < 16} {incr lane} {
  lappend south_pins {*}[lane_pins $block $lane]
}
place_edge south $south_pins [edge_slots {M3 M5 M7} [expr {$spine_left + $clear}] [expr {$spine_right - $clear}] [[$block getDieArea] yMin]]

# north edge: L2 requests, scan, fill
set north_pins {}
foreach name {l2req_credit l2req_valid l2req_op l2req_entry l2req_addr l2req_mask l2req_data} {
  lappend north_pins {*}[port_bits $block $name]
}
lappend north_pins scan_en test_mode
foreach input [port_bits $block scan_in] output [port_bits $block scan_out] {
  lappend north_pins $input $output
}
foreach name {fill_credit fill_valid fill_entry fill_sector fill_data} {
  lappend north_pins {*}[port_bits $block $name]
}
place_edge north $north_pins [edge_slots {M3 M5 M7} [expr {$spine_left + $clear}] [expr {$spine_right - $clear}] [[$block getDieArea] yMax]]

# east edge: L2 TLB port to the south, shootdown port with its clock and reset to
# the north
set east_pins {}
foreach name {tlb_req_valid tlb_req_ready tlb_req_vpn tlb_resp_valid tlb_resp_ready tlb_resp_ppn tlb_resp_size tlb_resp_fault} {
  lappend east_pins {*}[port_bits $block $name]
}
lappend east_pins rst_mmu_n clk_mmu
foreach name {mmu_valid mmu_ready mmu_size mmu_ppn mmu_ack} {
  lappend east_pins {*}[port_bits $block $name]
}
place_edge east $east_pins [edge_slots {M4 M6} [expr {$channel_bottom + $clear}] [expr {$channel_top - $clear}] [[$block getDieArea] xMax]]

set placed [expr {[llength $south_pins] + [llength $north_pins] + [llength $east_pins]}]
set signals [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
if {$placed != $signals} {
  utl::error FLW 964 "pins.tcl places $placed of $signals signal pins"
}

source [file join [file dirname [info script]] port_regions.tcl]
