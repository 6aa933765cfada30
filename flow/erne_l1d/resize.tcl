# setup repair at placement
# The spine's control cones leave little of the cycle for the wire across the
# spine, so setup is repaired once before the tree, where moves are cheap. The
# constraints are those of the floorplan, with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_utilization 90 -verbose
global_connect
