# tag macro clock pins on the register tree
# Each tag macro's clock pin joins the leaf net that clocks most of the registers
# behind its address and enable pins, among the leaves that its own clock net
# reaches through buffers alone. The macro then samples those registers with the
# clock that launched them, and its hold needs no long chains of buffers. A leaf
# behind another clock gate would stop the macro whenever that gate is closed.
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. clock_tree.tcl]

# leaf nets of the registers in the fan-in cone of the given pins, counted once
# each, through at most eight cells of logic
proc launching_leaves {iterms} {
  set leaves [dict create]
  set seen [dict create]
  set front $iterms
  for {set depth 0} {$depth <= 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          dict incr leaves [[$clock getNet] getName]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return $leaves
}

foreach {name root} $::sram_clocks {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match addr_in* $pin] || $pin in {ce_in we_in}} {
      lappend pins $iterm
    }
  }
  set count [dict create]
  dict for {leaf registers} [launching_leaves $pins] {
    if {[tree_root [$block findNet $leaf] [list $root]] eq $root} {
      dict set count $leaf $registers
    }
  }
  if {[dict size $count] == 0} {
    utl::error FLW 951 "no register on the clock of $name drives its address"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  [$inst findITerm clk] connect [$block findNet $leaf]
  puts "cts: $name clock on $leaf ([dict get $count $leaf] of [::tcl::mathop::+ {*}[dict values $count]] registers)"
}

# constraints once the tree is built
# Port budgets count from the registers' mean clock arrival, which only a built
# tree gives, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper {*}[env_var_or_empty FLOW_REPAIR_ARGS]
detailed_placement
global_connect
