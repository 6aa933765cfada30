set limit 90.0
foreach variable {CHECK_ODB CHECK_BLOCKS} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) ""
  }
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_BLOCKS)] {
  if {![file exists $file]} {
    puts "gated_flops: FAIL cannot run: missing database $file"
    exit 1
  }
}
if {$::env(CHECK_ODB) eq ""} {
  puts "gated_flops: FAIL cannot run: no database (CHECK_ODB)"
  exit 1
}

# a gate enable that is held high passes every edge
proc tied_high {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "POWER"} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] getType] eq "CORE_TIEHIGH"} {
      return 1
    }
  }
  return 0
}

# what feeds a clock pin, through buffers and inverters: gate, port NAME, or logic MASTER
proc clock_source {iterm} {
  set net [$iterm getNet]
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      set source open
      break
    }
    if {[info exists ::clock_sources($net)]} {
      set source $::clock_sources($net)
      break
    }
    lappend path $net
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      set source open
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set source [list port [$bterm getName]]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [expr {[tied_high [$inst findITerm ENA]] ? "tied_gate" : "gate"}]
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set source [list logic $master]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach net $path {
    set ::clock_sources($net) $source
  }
  return $source
}

# registers of a block by what feeds their clock pins: {source count}
proc register_sources {block} {
  array unset ::clock_sources
  set counts {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    dict incr counts [clock_source [$inst findITerm CLK]]
  }
  return $counts
}

# hardened blocks: registers behind their own gates, and those fed from each clock port
foreach file $::env(CHECK_BLOCKS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set block_sources([$block getName]) [register_sources $block]
}

# the level: its own registers, and each placed block's registers through the gate on its clock port
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set name [$block getName]
set level_sources [register_sources $block]
set totals($name) [list 0 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists block_sources($master)]} {
    continue
  }
  if {![info exists totals($master)]} {
    set totals($master) [list 0 0]
  }
  dict for {source count} $block_sources($master) {
    lassign $totals($master) gated all
    if {[lindex $source 0] eq "port"} {
      set source [clock_source [$inst findITerm [lindex $source 1]]]
    }
    set totals($master) [list [expr {$gated + ($source eq "gate" ? $count : 0)}] [expr {$all + $count}]]
  }
}
dict for {source count} $level_sources {
  lassign $totals($name) gated all
  set totals($name) [list [expr {$gated + ($source eq "gate" ? $count : 0)}] [expr {$all + $count}]]
  puts "gated_flops: $name registers clocked from $source: $count"
}

# shares by level and in all
set sum_gated 0
set sum_all 0
foreach level [lsort [array names totals]] {
  lassign $totals($level) gated all
  if {$all == 0} {
    puts "gated_flops: FAIL cannot run: $level has no registers"
    exit 1
  }
  incr sum_gated $gated
  incr sum_all $all
  puts [format "gated_flops: %s %d of %d registers behind a clock gate (%.1f%%)" $level $gated $all [expr {100.0 * $gated / $all}]]
}
set share [expr {100.0 * $sum_gated / $sum_all}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "gated_flops: %s %s %d of %d registers behind a clock gate (%.1f%%, limit %.0f%%)" \
  $verdict $name $sum_gated $sum_all $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
