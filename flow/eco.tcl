# hold and slew repair on the routed database
# The routed level is timed with parasitics extracted from its wires, as at
# sign-off, repaired, and routed again from a fresh global route. The detailed
# router, given the old wires of untouched nets, took them for obstacles of every
# new route (629,658 markers and rising in its first pass), so every signal wire
# is routed again. The result is the fill stage's database of the eco variant,
# which the final report and the stream then take as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
define_process_corner -ext_model_index 0 X

# timing with parasitics extracted from the wires, which the timer takes from a
# SPEF written and read back
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
  report_worst_slack -min
  report_worst_slack -max
  report_check_types -max_slew -violators
}

extracted_timing

# slew
# The resizer sees no extracted parasitics, so the driver of every pin near its
# slew limit, as extracted, is swapped for the next larger drive of its kind.
# Scan flops are kept from the resizer in the flow, and their x1 outputs are
# most of these.
proc larger_master {master} {
  if {![regexp {^(.*x)([0-9]+)(f?_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem drive tail]} {
    return ""
  }
  for {set size [expr {$drive + 1}]} {$size <= 24} {incr size} {
    set larger [[ord::get_db] findMaster $stem$size$tail]
    if {$larger ne "NULL"} {
      return $larger
    }
  }
  return ""
}

# The routing that follows moves slews by a fifth or so, so pins are taken from
# ECO_SLEW_LIMIT (ps) on, under the library's limit.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
with_output_to_variable slews {
  report_check_types -max_slew -violators
}
set drivers [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
  set sta_pin [get_pins [string map {\[ \\[ \] \\]} $pin]]
  if {[get_property $sta_pin direction] eq "output"} {
    set driver [get_cells -of_objects $sta_pin]
  } else {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"]]
  }
  dict set drivers [get_full_name $driver] [sta::sta_to_db_inst $driver]
}
dict for {name inst} $drivers {
  set larger [larger_master [$inst getMaster]]
  if {$larger eq ""} {
    puts "eco: no larger drive for $name ([[$inst getMaster] getName])"
    continue
  }
  puts "eco: $name [[$inst getMaster] getName] -> [$larger getName]"
  $inst swapMaster $larger
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# The repair leaves a few endpoints short of hold (RSZ-0064). Each gets a buffer
# at its data pin, for up to three rounds.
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
detailed_placement

# every signal net is routed again, with the level's own routing capacity
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
puts "eco: $routed nets routed again"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which drops the router's
# patches (three M2 patches were missing from the stream otherwise).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extracted_timing
