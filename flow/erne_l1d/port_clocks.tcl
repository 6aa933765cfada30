# port registers on the mean clock arrival
# The port budgets count from the registers' mean clock arrival, and the tree
# builder balances the branches with chains of delay buffers. The coalescer's
# request registers sit behind inferred gates of over 1,300 registers each, which
# the tree hung below six such buffers, about 110 ps after the mean; the request
# inputs' hold then missed by up to 102 ps. Here an inferred gate whose registers
# are nine tenths port registers is hung higher on its delay chain, by as many
# buffers as bring its port registers back to the mean and no further. The
# constraints must be read with the tree built before this runs.
set block [ord::get_db_block]

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# registers that the ports reach through logic alone
proc port_registers {patterns} {
  set found {}
  set seen {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [list [$bterm getNet] [$bterm getIoType]]
        break
      }
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net direction
    foreach iterm [$net getITerms] {
      if {($direction eq "INPUT") == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[sequential [$inst getMaster]]} {
        if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set found [plain_name $inst] $inst
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        if {($direction eq "INPUT") == [$next isOutputSignal]} {
          lappend nets [list [$next getNet] $direction]
        }
      }
    }
  }
  return $found
}

# registers below a clock gate's output
proc registers_below {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend registers [plain_name $inst]
      }
    }
  }
  return $registers
}

# the inferred clock gate above a register, through buffers only
proc inferred_gate {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match u_gate_* [$inst getName]] || [string match g_part_gate* [$inst getName]]} {
        return ""
      }
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]
}

set port_registers [port_registers {req_valid req_id* req_op* req_lane_valid* req_addr* req_data* req_mask* l2req_credit
  fill_valid fill_entry* fill_sector* fill_data* tlb_req_ready tlb_resp_* req_ready ret_* l2req_valid l2req_op l2req_addr*
  l2req_mask* l2req_data* l2req_entry* fill_credit* tlb_req_valid tlb_req_vpn*}]

# offset of each clk_core register from the mean, at the slow corner where loaded
lassign [::clock_arrival::measure clk_core] clock pins means
set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
set mean [dict get $means $corner]
set offsets [dict create]
dict for {pin corners} $pins {
  dict set offsets [get_full_name [get_cells -of_objects $pin]] [expr {[dict get $corners $corner] - $mean}]
}
puts [format "port clocks: %d port registers, clk_core mean arrival %.1f ps at %s" [dict size $port_registers] [expr {$mean * 1e12}] $corner]

# port registers by inferred gate
set gates [dict create]
dict for {name register} $port_registers {
  set gate [inferred_gate $register]
  if {$gate ne "" && [dict exists $offsets $name]} {
    dict lappend gates [$gate getName] [dict get $offsets $name]
  }
}

# each late gate hung higher on its chain of delay buffers
set moved 0
dict for {name late} $gates {
  set gate [$block findInst $name]
  set below [llength [registers_below $gate]]
  set offset [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  if {[llength $late] < 0.9 * $below || $offset < 20e-12} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set skipped 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [[$driver getInst] getName]
    set delay [expr {[clock_arrival $buffer/Y $corner] - [clock_arrival $buffer/A $corner]}]
    if {$offset - $delay < -10e-12} {
      break
    }
    set offset [expr {$offset - $delay}]
    set net [[[$driver getInst] findITerm A] getNet]
    incr skipped
  }
  if {$skipped == 0} {
    puts [format "port clocks: %s, %d port registers of %d at %+.1f ps, no delay buffer to skip" $name [llength $late] $below \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late] * 1e12}]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
  puts [format "port clocks: %s, %d port registers of %d at %+.1f ps, hung %d delay buffers higher, %+.1f ps left" $name \
    [llength $late] $below [expr {[tcl::mathop::+ {*}$late] / [llength $late] * 1e12}] $skipped [expr {$offset * 1e12}]]
}
puts "port clocks: $moved clock gates hung higher"

# delay buffers left without a load
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  incr total $removed
}
puts "port clocks: $total delay buffers without a load removed"
