# ports and their buffers
# Sign-off wants a buffer or pad at each port that switches. The placement
# stage gives every input but the clocks, and every output, a buffer of its
# own at its pin, kept from the repairs (flow/erne_l1d/resize.tcl). This counts
# the port nets that meet anything but that one buffer after a stage's repairs,
# and stops the stage on them where asked.
proc port_nets_check {stage stop} {
  set block [ord::get_db_block]
  set bad {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [string match clk_* [$term getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 && [$term getIoType] eq "INPUT"} {
      continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend bad [$term getName]
    }
  }
  puts "$stage: [llength $bad] ports meet anything but their buffer[expr {[llength $bad] ? ": [lrange $bad 0 9]" : ""}]"
  if {$stop && [llength $bad]} {
    utl::error FLW 984 "$stage: [llength $bad] ports meet anything but their buffer"
  }
}
