# hold and slew repair on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set block [ord::get_db_block]

# sign-off's parasitics
# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read, so the parasitics are read before them and again
# after, as sign-off does.
proc read_signoff_parasitics {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
  }
}
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the repair changes are estimated from placement, and every other
# net keeps sign-off's parasitics.
est::set_parasitics_src placement

# worst path over the path groups (one for each clock)
proc worst_path {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc report_eco_timing {stage} {
  foreach corner {slow fast} {
    foreach side {min max} {
      set path [worst_path $side $corner]
      puts [format "eco %s: %s %s slack %.1f ps at %s" $stage $corner $side \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set short [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts "eco $stage: $corner [llength $short] endpoints short of hold"
  }
  report_check_types -max_slew -max_capacitance -violators
}

report_eco_timing signoff

# incremental routing
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# With the route's reserve kept on every layer, new nets at the pin edge were
# routed around it (34 fF where the port's own net had 5 fF), so the repair's
# nets may use every free track.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_LAYER_ADJUSTMENT)
global_route -start_incremental

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# slew
# The flow keeps scan flops from the resizer (their x2 to x4 drives are barred
# with every SDF* cell), and the pins over the limit sit behind x1 scan flops
# whose QN drives a long net. A buffer at the driver takes the net from the
# flop, so the flop and its clock wiring stay as routed. A net that a buffer
# drives already gets a stronger driver (ECO_SLEW_DRIVER) instead: a BUFx4 put
# after the partition's BUFx5 on a scan enable net took its pins from 320 to
# 345 ps. ECO_SLEW_LIMIT repairs below the library's limit, since the routed
# partition of e74bdf1 left two scan enable pins 0.2 ps over it.
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
}
with_output_to_variable slews {
  report_check_types -max_slew -violators
}
set slew_nets [dict create]
# A violator is an instance pin or, where the port's own net is over the limit
# (tlb_resp_valid on the routed top of c2b306e), a port. A register's pin is
# found with its name's brackets escaped; a partition's bus pin only by its
# bus index (u_part0/cmd_lane_word[6] on the routed top of 4741a91, where the
# escaped name matched nothing).
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
  set object [get_pins -quiet [string map {\[ \\[ \] \\]} $pin]]
  if {![llength $object]} {
    set object [get_pins -quiet $pin]
  }
  if {[llength $object]} {
    set net [get_nets -of_objects $object]
  } else {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} {
      utl::error FLW 963 "slew violator $pin is neither a pin nor a port"
    }
    set net [get_nets [string map {\[ \\[ \] \\]} [[$port getNet] getName]]]
  }
  if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    dict set slew_nets [get_full_name $net] $net
  }
}
# Repeaters on long nets
# Where ECO_REPEATER_SPACING is set, a net over the limit with at most
# ECO_REPEATER_LOADS loads gets a chain of ECO_REPEATER_BUFFER cells to each
# load that lies further than the spacing from its driver, and no buffer at
# the driver. On the routed top of ee33cb2 the nets from the spine into two
# partitions were 220 um long with 14 kohm and 77 fF in sign-off's extraction:
# 391 ps of wire and a 1,169 ps slew at the far partition's pin, which no
# driver mends. The flow's own estimate gives such wires about half that
# resistance, so the global route stage's repair did not split them. The
# chain follows the load's column first and then the driver's row, with equal
# segments of at most the spacing; the legalizer then finds the cells' sites.
proc pin_location {pin} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set inst_pin [sta::sta_to_db_pin $pin]
  lassign [$inst_pin getAvgXY] found x y
  if {!$found} {
    set box [$inst_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
proc port_location {port} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
set repeaters 0
proc insert_repeaters {net} {
  global block repeaters
  set spacing $::env(ECO_REPEATER_SPACING)
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    set origin [pin_location $driver]
  } else {
    set origin [port_location [get_ports -of_objects $net]]
  }
  lassign $origin driver_x driver_y
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0 || [llength $loads] > $::env(ECO_REPEATER_LOADS)} {
    return 0
  }
  set db_net [sta::sta_to_db_net $net]
  set kept [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  set chains 0
  foreach load $loads {
    lassign [pin_location $load] load_x load_y
    set rise [expr {abs($driver_y - $load_y)}]
    set run [expr {abs($driver_x - $load_x)}]
    set length [expr {$rise + $run}]
    set count [expr {int(ceil($length / $spacing)) - 1}]
    if {$count < 1} {
      continue
    }
    incr chains
    # the column's x, one micron towards the driver, off the load's own edge
    set column_x [expr {$load_x + ($driver_x < $load_x ? -1.0 : 1.0) * min(1.0, $run)}]
    set target $load
    for {set step 1} {$step <= $count} {incr step} {
      set distance [expr {$length * $step / ($count + 1)}]
      if {$distance <= $rise} {
        set x $column_x
        set y [expr {$load_y + ($driver_y < $load_y ? -1.0 : 1.0) * $distance}]
      } else {
        set x [expr {$column_x + ($driver_x < $column_x ? -1.0 : 1.0) * ($distance - $rise)}]
        set y $driver_y
      }
      incr repeaters
      insert_buffer -buffer_cell $::env(ECO_REPEATER_BUFFER) -load_pins $target -location [list $x $y] \
        -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
      # the new buffer drives the target: its input is the next target
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]]
      set target [get_pins -of_objects $buffer -filter "direction == input"]
    }
  }
  # the driver's net, now shorter, keeps its flag
  $db_net setDoNotTouch $kept
  return $chains
}

set buffered 0
dict for {name net} $slew_nets {
  if {[env_var_exists_and_non_empty ECO_REPEATER_SPACING]} {
    set first $repeaters
    set chains [insert_repeaters $net]
    if {$chains > 0} {
      puts "eco: repeaters [expr {$first + 1}] to $repeaters on $name, $chains chains"
      continue
    }
  }
  incr buffered
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    set source "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
  } else {
    set source "input [get_full_name [get_ports -of_objects $net]]"
  }
  set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : ""}]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(.)$} $driver_cell -> threshold] && [info exists ::env(ECO_SLEW_DRIVER)]} {
    puts "eco: slew driver $buffered on $name, $source resized to $::env(ECO_SLEW_DRIVER)"
    replace_cell [get_cells -of_objects $driver] $::env(ECO_SLEW_DRIVER)
    continue
  }
  # A buffer that the flow keeps at a port stays as it is, and the new buffer
  # takes its loads instead: a buffer after the kept driver stopped the stage
  # with RSZ-3003 (port_buffer_83542725 on the routed top of 4741a91).
  if {[llength $driver] && [[sta::sta_to_db_inst [get_cells -of_objects $driver]] isDoNotTouch]} {
    puts "eco: slew buffer $buffered on $name, before the loads of the kept $source"
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered
    continue
  }
  puts "eco: slew buffer $buffered on $name, driven by $source"
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net \
    -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered
}

# hold at the inputs
# Most misses are paths from inputs to the registers beside the pins. Their
# delay goes between the port and its input buffer, as a chain beside the pin,
# so the wires from the input buffers inward keep their routes. A hold buffer
# placed halfway along such a wire was routed with a fourfold detour through
# the crowded pin edge, and its path missed setup by 32 ps.
proc worst_slack_from {port side args} {
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc insert_port_buffer {port} {
  global block chained
  incr chained
  set load [lindex [[[$block findBTerm [get_full_name $port]] getNet] getITerms] 0]
  set pin [get_pins [string map {\[ \\[ \] \\]} [[$load getInst] getName]]/[[$load getMTerm] getName]]
  # A port net kept from the repairs (dont_touch) takes the chain buffer all
  # the same, and keeps its flag; the port still meets a buffer. (The top's
  # placement keeps its port buffers, not their nets.)
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  set kept [$port_net isDoNotTouch]
  $port_net setDoNotTouch 0
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net [get_nets -of_objects $pin] \
    -buffer_name eco_port_hold_$chained -net_name eco_port_hold_net_$chained
  [[$block findBTerm [get_full_name $port]] getNet] setDoNotTouch $kept
}
set chained 0

# Where ECO_PORT_DELAY_SLOW and _FAST give one buffer's hold delay at each
# corner, the chains grow in rounds, each port by the buffers that its slack
# asks for at the fast corner, where a buffer adds least. Timing each port
# again after every buffer took too long at the top. The slacks are those of
# the port over every corner, and the setup room allows for the late derate.
set chain_length [dict create]
if {[env_var_exists_and_non_empty ECO_PORT_DELAY_FAST]} {
  set setup_step [expr {$::env(ECO_PORT_DELAY_SLOW) * 1.1}]
  for {set round 1} {$round <= 3} {incr round} {
    set wanted [dict create]
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      set hold [get_property $port slack_min]
      set setup [get_property $port slack_max]
      if {![string is double -strict $hold] || ![string is double -strict $setup] || $hold >= $::env(ECO_HOLD_MARGIN)} {
        continue
      }
      set have [expr {[dict exists $chain_length $name] ? [dict get $chain_length $name] : 0}]
      set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $hold) / $::env(ECO_PORT_DELAY_FAST)))}]
      set count [expr {min($count, $::env(ECO_PORT_CHAIN) - $have)}]
      if {$setup < 1e6} {
        set count [expr {min($count, int(floor(($setup - $::env(ECO_SETUP_MARGIN)) / $setup_step)))}]
      }
      if {$count > 0} {
        dict set wanted $name [list $port $count]
        dict set chain_length $name [expr {$have + $count}]
      }
    }
    if {[dict size $wanted] == 0} {
      break
    }
    set before $chained
    dict for {name chain} $wanted {
      lassign $chain port count
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_port_buffer $port
      }
    }
    puts "eco: round $round of the chains, [expr {$chained - $before}] buffers at [dict size $wanted] inputs"
  }
} else {
  # chains grown one buffer at a time
  foreach port [all_inputs -no_clocks] {
    for {set count 0} {$count < $::env(ECO_PORT_CHAIN)} {incr count} {
      set hold [worst_slack_from $port min]
      set setup [worst_slack_from $port max]
      if {$hold eq "" || $hold >= $::env(ECO_HOLD_MARGIN) || $setup < $::env(ECO_SETUP_MARGIN)} {
        break
      }
      insert_port_buffer $port
    }
  }
}
puts "eco: $chained buffers at the inputs"

# hold inside
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# The repair can leave a few endpoints short of hold (RSZ-0064). Each gets a
# buffer at its data pin, for up to three rounds.
set added 0
for {set round 0} {$round < 3} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $short] == 0} {
    break
  }
  foreach path $short {
    incr added
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_property $path endpoint] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  }
}
puts "eco: $added buffers at data pins short of hold"

report_eco_timing repaired

# legalization
# Every cell that was placed before the repair is locked, so only new cells
# move, into the gaps that the fillers left.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# At the top, 245 of the 11,758 chain buffers found no free site within the
# legalizer's default reach (27 um) of the crowded pin edge.
if {[env_var_exists_and_non_empty ECO_PLACE_DISPLACEMENT]} {
  detailed_placement -max_displacement $::env(ECO_PLACE_DISPLACEMENT)
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
# Only nets whose pins changed or moved lose their wires. The router keeps
# every other wire and its guide.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
    dict set touched $name $net
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched]
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -allow_congestion

# Where ECO_ROUTE_FROM_GUIDES is 1, every signal net loses its wires and the
# router routes the whole block again from the guides, the new ones of the
# nets above and the global route stage's for the rest. On the routed top of
# ee33cb2, about 1,450 new cells left 29,563 violations after the router's
# first pass over the kept wires, and the passes that followed stopped with
# DRT-1231 on a new pin of an untouched net in each of three starts
# (u_utlb.entry_ppn\[9\]\[10\]$_DFFE_PP_/D, then the scan enable pins of
# u_miss_table.record_word_select\[1074\] and compare_line_address\[95\]).
# The route of the whole top from its guides had ended clean.
if {[env_var_exists_and_non_empty ECO_ROUTE_FROM_GUIDES] && $::env(ECO_ROUTE_FROM_GUIDES)} {
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend signal_nets $net
    }
  }
  destroy_wires $signal_nets
  puts "eco: wires of all [llength $signal_nets] signal nets taken off, routed from the guides"
}

# detailed routing
# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on nets that the repair did not touch. Those nets lose their wires too
# and the routing runs again.
set route_arguments [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
for {set attempt 1} {[catch {tee -variable routing [list detailed_route {*}$route_arguments]}]} {incr attempt} {
  set refused [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $routing]
  if {$attempt == 3 || [llength $refused] == 0} {
    error "eco: detailed routing failed"
  }
  set blocked {}
  # The router names a pin with its brackets escaped already
  # (u_utlb.entry_ppn\[9\]\[10\]$_DFFE_PP_/D on the routed top of ee33cb2),
  # other messages may not.
  foreach word [regexp -all -inline {\S+} [join $refused]] {
    set word [string trim $word {.,:()}]
    foreach name [list $word [string map {\[ \\[ \] \\]} $word]] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        lappend blocked [sta::sta_to_db_net [get_nets -of_objects $pin]]
        break
      } elseif {[llength [get_nets -quiet $name]] == 1} {
        lappend blocked [sta::sta_to_db_net [get_nets $name]]
        break
      }
    }
  }
  if {[llength $blocked] == 0} {
    error "eco: no pin or net found in the router's messages: $refused"
  }
  puts "eco: DRT-1231 on [llength $blocked] nets, routed again"
  destroy_wires $blocked
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which drops the router's
# patches (three M2 patches were missing from the stream otherwise).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the flow's own extraction, written as a SPEF and read back for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
report_eco_timing extracted
