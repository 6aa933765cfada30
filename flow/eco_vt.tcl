# setup after the repair's route
# The router moves wires that the repair did not touch, and a path near zero can
# lose a few ps there (a data macro write path lost 1.4 ps of its +1.2). Cells
# on paths under ECO_VT_MARGIN are swapped to a lower threshold voltage of the
# same footprint, which moves no pin and needs no routing. The timing is that of
# the flow's extraction of the routed repair, which read that path as sign-off
# did.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_vt_timing {stage} {
  foreach corner {slow fast} {
    foreach side {min max} {
      set path [find_timing_paths -path_delay $side -corner $corner]
      puts [format "eco vt %s: %s %s slack %.1f ps at %s" $stage $corner $side \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

report_vt_timing before
set hold_before [dict create]
foreach corner {slow fast} {
  dict set hold_before $corner [get_property [find_timing_paths -path_delay min -corner $corner] slack]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each cell on a path under the margin is swapped from RVT to its LVT twin, for
# ECO_VT_PATHS paths a round (default 100) and up to ECO_VT_ROUNDS rounds
# (default 5). The resizer's own swap (repair_timing -sequence vt_swap) stopped
# with a segmentation fault on the partition's database.
set path_count [expr {[info exists ::env(ECO_VT_PATHS)] ? $::env(ECO_VT_PATHS) : 100}]
set rounds [expr {[info exists ::env(ECO_VT_ROUNDS)] ? $::env(ECO_VT_ROUNDS) : 5}]
for {set round 0} {$round < $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_VT_MARGIN) \
    -group_path_count $path_count -endpoint_path_count 1]
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
        continue
      }
      set faster [[ord::get_db] findMaster $twin]
      if {$faster eq "NULL" || [barred $twin]} {
        continue
      }
      $inst swapMaster $faster
      incr changed
    }
  }
  puts "eco vt: round $round, [llength $paths] paths under the margin, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}

# same cells in the same places, each with a master of the same size
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco vt: new cell $name"
  }
  lassign [dict get $before $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco vt: $name moved"
  }
  set now [$inst getMaster]
  if {[$now getName] ne $master} {
    set old [[ord::get_db] findMaster $master]
    if {[$now getWidth] != [$old getWidth] || [$now getHeight] != [$old getHeight]} {
      error "eco vt: $name changed size, $master to [$now getName]"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco vt: cells were removed"
}
puts "eco vt: $swapped cells swapped to a lower threshold voltage"
report_vt_timing after

# The faster cells must keep hold at both corners: no miss where hold was met,
# and no worse miss where it was not.
foreach corner {slow fast} {
  set path [find_timing_paths -path_delay min -corner $corner]
  if {[get_property $path slack] < min(0.0, [dict get $hold_before $corner])} {
    error "eco vt: hold at the $corner corner [get_property $path slack] after the swap, [dict get $hold_before $corner] before"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
