# usage: openroad -exit scripts/check_placed.tcl, with CHECK_ODB (a placed database),
# CHECK_SDC (one mode's constraints) and CHECK_VIEWS (the flow's list of views, whose
# slow corner is timed).
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or a supply pin that reaches no supply net.
set failures {}

set views [open $::env(CHECK_VIEWS)]
while {[gets $views line] >= 0} {
  if {[regexp {^SLOW_LIB_FILES: (.*)$} $line -> libraries]} {
    foreach library $libraries {
      read_liberty $library
    }
  }
}
close $views
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# Each object query of the constraints is repeated pattern by pattern, so that a
# pattern that finds nothing is caught even where others in its list do.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set value_flags {-hsc -filter -of_objects}
foreach query $queries {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    global unmatched value_flags
    set flags {}
    set patterns {}
    set whole 0
    for {set index 0} {$index < [llength $args]} {incr index} {
      set argument [lindex $args $index]
      if {$argument in $value_flags} {
        lappend flags $argument [lindex $args [incr index]]
        set whole 1
      } elseif {[string match -* $argument]} {
        lappend flags $argument
      } else {
        lappend patterns {*}$argument
      }
    }
    set found [checked_QUERY {*}$args]
    if {$whole} {
      if {![llength $found]} {
        lappend unmatched "QUERY $args"
      }
    } else {
      foreach pattern $patterns {
        if {![llength [checked_QUERY -quiet {*}$flags $pattern]]} {
          lappend unmatched "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}
foreach miss $unmatched {
  puts "check_placed: $miss matches nothing"
}
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraints match nothing"
}

# unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops]} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

foreach failure $failures {
  puts "check_placed: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_placed: PASS ([llength $macros] macros, constraints [file tail $::env(CHECK_SDC)])"
