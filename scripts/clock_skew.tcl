set script [file normalize [info script]]
source [file dirname $script]/flat_design.tcl
set out [setting FLAT_OUT build/checks/clock_skew]
set limit 100.0

# each session: the functional mode at one corner
# A register's clock latency is taken midway between the earliest and the latest arrival of the
# rising edge, as sign-off does for the registers of one level, and skew is the spread of the
# latencies over every register of a domain, partitions included. Macros' clock pins are left out.
if {[info exists ::env(FLAT_MODE)]} {
  flat_load
  set corner $::env(FLAT_CORNER)
  set instances {}
  foreach block $flat_blocks {
    lappend instances {*}[lmap inst [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $inst}]
  }
  set failures 0
  set domains 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_generated]} {
      continue
    }
    array unset latencies
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
      if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set level [lindex [split [get_full_name $pin] /] 0]
      if {$level ni $instances} {
        set level $flat_top
      }
      set latest [get_property $pin arrival_max_rise]
      set earliest [get_property $pin arrival_min_rise]
      if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 1e6} {
        puts "clock_skew: $corner $name reaches [get_full_name $pin] with no arrival"
        incr failures
        continue
      }
      lappend latencies($level) [expr {($latest + $earliest) / 2}]
    }
    if {![array size latencies]} {
      puts "clock_skew: $corner $name reaches no register"
      incr failures
      continue
    }
    incr domains
    set all {}
    foreach level [lsort [array names latencies]] {
      puts [format "clock_skew: %s %s %s %d registers, latency %.1f to %.1f ps" $corner $name $level \
        [llength $latencies($level)] [tcl::mathfunc::min {*}$latencies($level)] [tcl::mathfunc::max {*}$latencies($level)]]
      lappend all {*}$latencies($level)
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    if {$skew > $limit} {
      incr failures
    }
    puts [format "clock_skew: %s %s skew %.1f ps over %d levels" $corner $name $skew [array size latencies]]
  }
  if {!$domains} {
    puts "clock_skew: $corner has no clock that reaches a register"
    exit 1
  }
  puts "clock_skew: session done"
  exit [expr {$failures ? 1 : 0}]
}

# the functional mode, the first of the top's configuration, at every corner that sign-off extracted
lassign [flat_inputs clock_skew] corners modes
set mode [lindex $modes 0]
file mkdir $out
set failures 0
set skews {}
set reported 0
foreach corner $corners {
  lassign [flat_session clock_skew $script $mode $corner [dict get $modes $mode] $out/$mode.$corner.log] status lines
  incr failures $status
  set found 0
  foreach line $lines {
    if {[regexp {^clock_skew: \S+ (\S+) skew ([-0-9.]+) ps} $line -> clock skew]} {
      lappend skews [list $skew "$clock at $corner"]
      set found 1
    }
  }
  incr reported $found
}
if {$reported != [llength $corners]} {
  puts "clock_skew: FAIL cannot run: $flat_top flat, $reported of [llength $corners] corners reported a skew"
  exit 1
}
lassign [lindex [lsort -real -decreasing -index 0 $skews] 0] worst where
puts [format "clock_skew: %s %s flat in mode %s, worst skew %.1f ps (%s, limit %.0f ps)" \
  [expr {$failures ? "FAIL" : "PASS"}] $flat_top $mode $worst $where $limit]
exit [expr {$failures ? 1 : 0}]
