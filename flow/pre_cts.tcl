# clock wires
# The platform estimates clock wires at its default resistance, about three times
# that of M5, where the tree is routed.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well before
# the registers that they talk to. Each SRAM's clock pin is taken off its net here
# and joined to the register tree once it is built (post_cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "cts: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins set aside"
