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

# The routed database holds the flavours of the flow, so a flavour that only
# this step uses is read here, with its Liberty among the flow's libraries.
if {[env_var_exists_and_non_empty ECO_VT_LEF]} {
  read_lef -library $::env(ECO_VT_LEF)
}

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

# Each cell on a path under the margin is swapped to its twin of the next
# flavour in ECO_VT_STEPS (default R:L, RVT to LVT), for ECO_VT_PATHS paths a
# round (default 100) and up to ECO_VT_ROUNDS rounds (default 5) a step. A
# later step takes only the paths that the earlier ones left under the margin.
# Cells that the flow keeps (dont_touch) stay as they are, and so do cells on a
# path with less hold slack than ECO_VT_HOLD_MARGIN where that is given. The
# resizer's own swap (repair_timing -sequence vt_swap) stopped with a
# segmentation fault on the partition's database.
# The hold margin is judged per pin before a round's swaps, and several cells
# swapped on one path can together take more hold than the margin. After each
# round, every swapped cell on a hold path that now falls below the worst hold
# slack before the step (or below zero, where hold was met) gets its former
# flavour back, until no such path holds a swapped cell, and is not swapped
# again.
proc restore_hold {original_name kept_name hold_before} {
  upvar $original_name original
  upvar $kept_name kept
  set restored 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set back {}
    foreach corner {slow fast} {
      set floor [expr {min(0.0, [dict get $hold_before $corner])}]
      set paths [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$floor - 0.001}] \
        -group_path_count 10000 -endpoint_path_count 1]
      foreach path $paths {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} {
            continue
          }
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {[dict exists $original $inst] && [lsearch -exact $back $inst] < 0} {
            lappend back $inst
          }
        }
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach inst $back {
      $inst swapMaster [dict get $original $inst]
      dict unset original $inst
      dict set kept $inst 1
    }
    incr restored [llength $back]
  }
  return $restored
}

set original [dict create]
set kept [dict create]
set path_count [expr {[info exists ::env(ECO_VT_PATHS)] ? $::env(ECO_VT_PATHS) : 100}]
set rounds [expr {[info exists ::env(ECO_VT_ROUNDS)] ? $::env(ECO_VT_ROUNDS) : 5}]
set steps [expr {[env_var_exists_and_non_empty ECO_VT_STEPS] ? $::env(ECO_VT_STEPS) : "R:L"}]
foreach step $steps {
  lassign [split $step :] from to
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_VT_MARGIN) \
      -group_path_count $path_count -endpoint_path_count 1]
    set outputs [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          dict set outputs [get_full_name $pin] $pin
        }
      }
    }

    # The paths are read before any slack is asked for or any cell is swapped,
    # since either updates the timing under them.
    # one entry per cell, so that a cell with two outputs on the paths (a
    # full adder's sum and carry) is swapped and counted once
    set twins [dict create]
    dict for {name pin} $outputs {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch] || [dict exists $twins $inst] || [dict exists $kept $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" twin]} {
        continue
      }
      set faster [[ord::get_db] findMaster $twin]
      if {$faster eq "NULL" || [barred $twin]} {
        continue
      }
      if {[info exists ::env(ECO_VT_HOLD_MARGIN)] && [get_property $pin slack_min] < $::env(ECO_VT_HOLD_MARGIN)} {
        continue
      }
      dict set twins $inst $faster
    }
    dict for {inst faster} $twins {
      if {![dict exists $original $inst]} {
        dict set original $inst [$inst getMaster]
      }
      $inst swapMaster $faster
    }
    set changed [dict size $twins]
    puts "eco vt: $from to $to, round $round, [llength $paths] paths under the margin, $changed cells swapped"
    if {$changed == 0} {
      break
    }
    set restored [restore_hold original kept $hold_before]
    if {$restored > 0} {
      puts "eco vt: $from to $to, round $round, $restored cells given back their flavour for hold"
    }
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
