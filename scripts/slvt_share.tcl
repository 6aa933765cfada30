set limit 35.0
foreach variable {CHECK_ODB CHECK_BLOCKS} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) ""
  }
}
if {$::env(CHECK_ODB) eq ""} {
  puts "slvt_share: FAIL cannot run: no database (CHECK_ODB)"
  exit 1
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_BLOCKS)] {
  if {![file exists $file]} {
    puts "slvt_share: FAIL cannot run: missing database $file"
    exit 1
  }
}

# standard cells of a block by flavor, without taps, fillers, decaps and macros: {cells slvt}
proc flavor_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "slvt_share: FAIL cannot run: [$block getName] has no standard cells"
    exit 1
  }
  return [list $cells $slvt]
}

proc report {name cells slvt copies} {
  puts [format "slvt_share: %s %d of %d standard cells are SLVT (%.1f%%), %d in the design" \
    $name $slvt $cells [expr {100.0 * $slvt / $cells}] $copies]
}

# hardened blocks, each counted once for every instance
foreach file $::env(CHECK_BLOCKS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set block_counts([$block getName]) [flavor_counts $block]
}

# the level
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set name [$block getName]
lassign [flavor_counts $block] cells slvt
report $name $cells $slvt 1
foreach master [lsort [array names block_counts]] {
  set copies [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $master]]
  if {$copies == 0} {
    puts "slvt_share: FAIL cannot run: $name holds no instance of $master"
    exit 1
  }
  lassign $block_counts($master) block_cells block_slvt
  report $master $block_cells $block_slvt $copies
  incr cells [expr {$copies * $block_cells}]
  incr slvt [expr {$copies * $block_slvt}]
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share: %s %s %d of %d standard cells are SLVT (%.1f%%, limit %.0f%%)" \
  $verdict $name $slvt $cells $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
