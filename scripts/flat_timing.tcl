set script [file normalize [info script]]
source [file dirname $script]/flat_design.tcl
set out [setting FLAT_OUT build/checks/flat_timing]

# each session: setup and hold of one mode at one corner
if {[info exists ::env(FLAT_MODE)]} {
  flat_load
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

  # OpenSTA gives a slack of 1e30 s where no path is timed.
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {$setup > 1.0 || $hold > 1.0} {
    puts "flat_timing: $::env(FLAT_MODE) $::env(FLAT_CORNER) has no constrained path"
    exit 1
  }
  puts [format "flat_timing: %s %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
    $::env(FLAT_MODE) $::env(FLAT_CORNER) [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui $hold] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts "flat_timing: session done"
  exit [expr {$setup < 0 || $hold < 0 ? 1 : 0}]
}

# every mode of the top's configuration at every corner that sign-off extracted
lassign [flat_inputs flat_timing] corners modes
file mkdir $out
set failures 0
set setup {}
set hold {}
dict for {mode sdc_files} $modes {
  foreach corner $corners {
    lassign [flat_session flat_timing $script $mode $corner $sdc_files $out/$mode.$corner.log] status lines
    incr failures $status
    foreach line $lines {
      if {[regexp {setup ([-0-9.]+) ps .* hold ([-0-9.]+) ps} $line -> setup_slack hold_slack]} {
        lappend setup $setup_slack
        lappend hold $hold_slack
      }
    }
  }
}
set sessions [expr {[dict size $modes] * [llength $corners]}]
if {[llength $setup] != $sessions} {
  puts "flat_timing: FAIL cannot run: $flat_top flat, [llength $setup] of $sessions mode and corner sessions reported"
  exit 1
}
puts [format "flat_timing: %s %s flat, worst setup %.1f ps and hold %.1f ps over %d modes at %d corners, %d sessions failing" \
  [expr {$failures ? "FAIL" : "PASS"}] $flat_top [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] \
  [dict size $modes] [llength $corners] $failures]
exit [expr {$failures ? 1 : 0}]
