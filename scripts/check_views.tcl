set script [file normalize [info script]]
source [file dirname $script]/flat_design.tcl
set views [setting VIEWS_DIR build/views]
set out [setting VIEWS_OUT build/checks/views]
set corners [setting VIEWS_CORNERS {SS FF}]
set modes [setting VIEWS_MODES {func shift}]
set tolerance [setting VIEWS_TOLERANCE 10.0]
set clock_ports [setting VIEWS_CLOCK_PORTS clk_core]
set block [lindex $flat_blocks 0]

# worst slack through a pin in ps, or - where no path is timed
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  return $slack
}

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values -]
  return [expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "-"}]
}

proc ps {value} {
  if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
    return [format %+.1f $value]
  }
  return $value
}

# leaf loads of a net, through the ports of other partitions
proc leaf_loads {net origin} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] eq $origin || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[leaf_loads [get_nets [get_full_name $pin]] $origin]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# each session: the top at one corner in one mode, with the partitions as their
# Liberty view (model) or as their netlist and parasitics (flat); writes the
# worst setup and hold slack at every port of every partition
if {[info exists ::env(VIEWS_SESSION)]} {
  set kind $::env(VIEWS_SESSION)
  set corner $::env(FLAT_CORNER)
  set role [dict get {SS slow TT typical FF fast} $corner]
  flat_libraries $corner
  if {$kind eq "model"} {
    read_liberty $views/$block/${block}_$role.lib
  } else {
    read_verilog $views/$block/$block.v
  }
  read_verilog $views/$flat_top/$flat_top.v
  link_design $flat_top
  read_spef $views/$flat_top/${flat_top}_$corner.spef
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $instances]} {
    error "$flat_top holds no instance of $block"
  }
  if {$kind eq "flat"} {
    foreach inst $instances {
      read_spef -path [get_full_name $inst] $views/$block/${block}_$corner.spef
    }
  }
  flat_constraints views $::env(FLAT_SDC)
  foreach sdc [setting VIEWS_EXTRA_SDC ""] {
    read_sdc $sdc
  }

  # The clock port's paths are those of the clock, which the model holds in its arcs.
  set table [open $::env(VIEWS_TABLE) w]
  set timed 0
  foreach inst $instances {
    foreach pin [get_pins -of_objects $inst] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ni {input output} || [lindex [split $name /] end] in $clock_ports
          || [$pin net] in {NULL {}}} {
        continue
      }
      if {$kind eq "model"} {
        set setup [pin_slack $pin max]
        set hold [pin_slack $pin min]
      } else {
        if {[get_property $pin direction] eq "input"} {
          set loads [leaf_loads [get_nets $name] $name]
        } else {
          set loads [leaf_loads [get_nets -of_objects $pin] $name]
        }
        set setup [worst [lmap load $loads {pin_slack $load max}]]
        set hold [worst [lmap load $loads {pin_slack $load min}]]
      }
      set slew [expr {$kind eq "model" ? [get_property $pin slew_max] : "-"}]
      puts $table "$name\t$setup\t$hold\t$slew"
      if {$setup ne "-" || $hold ne "-"} {
        incr timed
      }
    }
  }
  close $table
  puts "views: $kind $::env(FLAT_MODE) $corner: $timed ports of [llength $instances] partitions timed"
  puts "views: session done"
  exit 0
}

# the hand-off set of each level
foreach level [list $block $flat_top] {
  set files [list $level.gds $level.lef $level.v]
  foreach role {slow typical fast} {
    lappend files ${level}_$role.lib
  }
  foreach name {SS TT FF} {
    lappend files ${level}_$name.spef
  }
  foreach mode {func shift} {
    lappend files ${level}_$mode.sdc
  }
  foreach file $files {
    if {![file exists [file join $views $level $file]] || ![file size [file join $views $level $file]]} {
      cannot_run views "$views/$level/$file is missing or empty"
    }
  }
}
foreach mode $modes {
  if {![file exists $views/$flat_top/${flat_top}_$mode.sdc]} {
    cannot_run views "no constraints of mode $mode in $views/$flat_top"
  }
}

# slack at every port, by the model and flat
file mkdir $out
proc read_table {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin setup hold slew
    dict set slacks $pin [list $setup $hold]
  }
  close $channel
  return $slacks
}
set compared 0
set over 0
set largest 0.0
set largest_size 0.0
set largest_at ""
foreach mode $modes {
  foreach corner $corners {
    set tables {}
    foreach kind {model flat} {
      set ::env(VIEWS_SESSION) $kind
      set ::env(VIEWS_TABLE) $out/$mode.$corner.$kind.tsv
      file delete $::env(VIEWS_TABLE)
      lassign [flat_session views $script $mode $corner $views/$flat_top/${flat_top}_$mode.sdc \
        $out/$mode.$corner.$kind.log] status lines
      if {$status || ![file exists $::env(VIEWS_TABLE)]} {
        cannot_run views "the $kind session of $mode at $corner failed, see $out/$mode.$corner.$kind.log"
      }
      dict set tables $kind [read_table $::env(VIEWS_TABLE)]
    }
    set model [dict get $tables model]
    set flat [dict get $tables flat]
    if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
      cannot_run views "$mode $corner: the model and flat sessions list different partition ports"
    }

    # per port group: worst slack of each and the largest difference
    set groups {}
    dict for {pin model_slacks} $model {
      regexp {^[^/]+/([a-z]+)} $pin -> group
      foreach side {setup hold} model_slack $model_slacks flat_slack [dict get $flat $pin] {
        set key $group,$side
        dict lappend groups $key,model $model_slack
        dict lappend groups $key,flat $flat_slack
        if {$model_slack eq "-" && $flat_slack eq "-"} {
          continue
        }
        incr compared
        if {$model_slack eq "-" || $flat_slack eq "-"} {
          set difference "timed in one session only"
          set size Inf
        } else {
          set difference [expr {$model_slack - $flat_slack}]
          set size [expr {abs($difference)}]
        }
        if {![dict exists $groups $key,largest] || $size > [lindex [dict get $groups $key,largest] 0]} {
          dict set groups $key,largest [list $size $difference $pin]
        }
        dict incr groups $key,ports
        if {$size > $tolerance} {
          dict incr groups $key,over
          incr over
        }
        if {$size > $largest_size} {
          set largest_size $size
          set largest $difference
          set largest_at "$pin, $side in $mode at $corner"
        }
      }
    }
    foreach key [lsort [dict keys $groups *,model]] {
      lassign [split $key ,] group side
      if {![dict exists $groups $group,$side,ports]} {
        puts "views: $mode $corner $group $side: no timed path"
        continue
      }
      lassign [dict get $groups $group,$side,largest] size difference pin
      puts [format "views: %s %s %s %s: worst slack model %s ps, flat %s ps; largest difference %s ps at %s; %d of %d ports over %.0f ps" \
        $mode $corner $group $side [ps [worst [dict get $groups $key]]] [ps [worst [dict get $groups $group,$side,flat]]] \
        [ps $difference] $pin \
        [expr {[dict exists $groups $group,$side,over] ? [dict get $groups $group,$side,over] : 0}] \
        [dict get $groups $group,$side,ports] $tolerance]
    }
  }
}
if {!$compared} {
  cannot_run views "no partition port is timed in any session"
}
puts [format "views: %s %s with the Liberty view of %s against flat, largest difference (model minus flat) %s ps (%s), %d of %d port checks over %.0f ps" \
  [expr {$over ? "FAIL" : "PASS"}] $flat_top $block [ps $largest] \
  $largest_at $over $compared $tolerance]
exit [expr {$over ? 1 : 0}]
