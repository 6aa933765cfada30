# the net among roots that drives net through buffers alone, or nothing
proc tree_root {net roots} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] in $roots} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
