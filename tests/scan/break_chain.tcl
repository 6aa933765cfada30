# a copy of a stitched database with one scan register cut out of its chain:
# BREAK=input leaves its scan input open, BREAK=enable ties its scan enable low,
# BREAK=mux ties low the scan enable of the mux in front of the first register
# with an asynchronous pin
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# port that drives a net, through buffers
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if {$::env(BREAK) eq "mux"} {
  set flops [lsort [lmap inst [$block getInsts] {
    if {![string match DFFASR* [[$inst getMaster] getName]]} continue
    $inst getName
  }]]
  if {![llength $flops]} {
    error "break_chain: no register with an asynchronous pin"
  }
  set victim [$block findInst [lindex $flops 0]]
  set mux [[[[$victim findITerm D] getNet] getFirstOutput] getInst]
  set pin NULL
  foreach name {B1 B2} {
    if {[source_port [[$mux findITerm $name] getNet]] eq "scan_en"} {
      set pin [$mux findITerm $name]
    }
  }
  if {$pin eq "NULL"} {
    error "break_chain: the mux of [$victim getName] takes no scan_en"
  }
} else {
  set flops [lsort [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    $inst getName
  }]]
  set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
  set pin [$victim findITerm [expr {$::env(BREAK) eq "input" ? "SI" : "SE"}]]
}

if {$::env(BREAK) eq "input"} {
  $pin disconnect
} else {
  set low [odb::dbNet_create $block scan_break_low]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_break_tie]
  [$tie findITerm L] connect $low
  $pin disconnect
  $pin connect $low
}
puts "break_chain: $::env(BREAK) of [$victim getName]"
write_db $::env(BAD_ODB)
