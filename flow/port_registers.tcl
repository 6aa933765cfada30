# port registers, each with the pin that it takes or drives and the cells between
# A register takes an input pin on its D pin, or drives an output pin, through at
# most six single-input cells (port and hold buffers, and the inverter behind a
# scan flop's QN).

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc register_cell {inst} {
  return [regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]]
}

proc port_registers {block patterns} {
  set found {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$term getNet]
    if {$net eq "NULL" || ![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      set nets [list $net {}]
      for {set level 0} {$level < 7} {incr level} {
        set next {}
        foreach {net between} $nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            if {[register_cell $inst]} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found [list $inst $term $between]
              }
            } elseif {[single_input $inst] ne "" && $level < 6} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet] [concat $between [list $inst]]
                }
              }
            }
          }
        }
        set nets $next
      }
    } else {
      set driver [$net getFirstOutput]
      set between {}
      for {set level 0} {$level < 7 && $driver ne "NULL"} {incr level} {
        set inst [$driver getInst]
        if {[register_cell $inst]} {
          lappend found [list $inst $term $between]
          break
        }
        set input [single_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
          break
        }
        lappend between $inst
        set driver [[$input getNet] getFirstOutput]
      }
    }
  }
  return $found
}

proc pin_centre {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_edge {block term} {
  set die [$block getDieArea]
  lassign [pin_centre $term] x y
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}
