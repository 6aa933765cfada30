# pins
# Every pin is on the west edge, which faces the spine in the R0 view and again in
# the mirrored (MY) view. Returns are at the south end, fill at the north end, and
# commands between them with the clock, reset and test pins in the middle. Within
# a group the pins follow in bit order and take M4 and M6 in turn.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_left [expr {[$die xMin] / double($dbu)}]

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
    utl::error FLW 911 "no pin named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# return port: lane by lane, valid bit first
set return_pins {}
set lane_valid [port_bits $block ret_lane_valid]
set lane_data [port_bits $block ret_data]
for {set lane 0} {$lane < [llength $lane_valid]} {incr lane} {
  lappend return_pins [lindex $lane_valid $lane] {*}[lrange $lane_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}

# command port, with clock, reset and test in the middle
set command_pins {}
foreach name {cmd_valid cmd_op cmd_row cmd_addr cmd_entry cmd_lane_valid cmd_lane_word} {
  lappend command_pins {*}[port_bits $block $name]
}
foreach name {clk_core rst_core_n scan_en test_mode} {
  lappend command_pins {*}[port_bits $block $name]
}
set store_mask [port_bits $block cmd_store_mask]
set store_data [port_bits $block cmd_store_data]
for {set byte 0} {$byte < [llength $store_mask]} {incr byte} {
  lappend command_pins [lindex $store_mask $byte] {*}[lrange $store_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}

# scan chains, then the fill port
set scan_pins {}
foreach input [port_bits $block scan_in] output [port_bits $block scan_out] {
  lappend scan_pins $input $output
}
set fill_pins {}
foreach name {fill_valid fill_entry fill_data} {
  lappend fill_pins {*}[port_bits $block $name]
}

# spans along the edge in proportion to the pin counts, 1 um apart
set groups [list $return_pins $command_pins $scan_pins $fill_pins]
set gap 1.0
set total 0
foreach group $groups {
  incr total [llength $group]
}
if {$total != [llength [$block getBTerms]]} {
  utl::error FLW 912 "pins.tcl places $total of [llength [$block getBTerms]] pins"
}
set usable [expr {$die_top - $die_bottom - ([llength $groups] + 1) * $gap}]
set pitch [expr {$usable / $total}]

# layer, track offset and pitch, pin width
set layers {{M4 0.012 0.048 0.024} {M6 0.016 0.064 0.032}}
set pin_length 0.2
set y [expr {$die_bottom + $gap}]
set index 0
foreach group $groups {
  foreach name $group {
    lassign [lindex $layers [expr {$index % 2}]] layer offset track width
    set center [expr {$y + $pitch / 2.0}]
    set snapped [expr {$offset + round(($center - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_left + $pin_length / 2.0}] $snapped] \
      -pin_size [list $pin_length $width]
    set y [expr {$y + $pitch}]
    incr index
  }
  set y [expr {$y + $gap}]
}
