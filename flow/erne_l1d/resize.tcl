# setup repair at placement
# The spine's control cones leave little of the cycle for the wire across the
# spine, so setup is repaired once before the tree, where moves are cheap. The
# constraints are those of the floorplan, with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_utilization 90 -verbose
global_connect

# channels and pin edge strips
# The floorplan's blockages kept the global placer's cells out of the channels
# and the strips along the partitions' pin edges (macros.tcl). From here on
# they are soft, so that the legalizer and the later repairs may put buffers
# there.
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    $blockage setSoft
    incr softened
  }
}
if {$softened != 6} {
  utl::error FLW 981 "found $softened placement blockages, not 6"
}
puts "resize: $softened placement blockages made soft"
