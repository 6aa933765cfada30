# global routing
# A scan chain that ends on a synchronizer's first stage is given another end.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/erne_l1d/route.tcl

# With the port registers at every third slot of the south strip, the overflow
# above the south pins fell from about 5,100 to 680 after 15 extra iterations
# and then stayed there through 30. The router is let go on to detailed
# routing with what is left, but on 9907c0d it still ran further rounds of 15,
# each after taking the double spacing off one clock net in the strip.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# routing and the final report
# The platform gives M8 and M9 no resistance, which stops the final report's
# supply analysis on the top's straps there.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/erne_l1d/final_rc.tcl

# layout stream
# The partitions come from their own run. The kit's fakeram macros ship an abstract
# and no layout.
export ADDITIONAL_GDS = $(FLOW_BUILD)/erne_l1d_part/results/asap7/erne_l1d_part/eco/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# no antenna repair after global route
# The kit has no antenna rules and no diode cell, and sign-off's antenna check
# does not apply to it. On 768cbad, with 51 overflows left after global route,
# the parasitics estimate after the stage's antenna repair and check stopped
# with EST-0005 (no global routes), after an estimate after the incremental
# routes had passed.
export SKIP_ANTENNA_REPAIR = 1

# timing repair after global route (flow/erne_l1d/route.tcl)
# Setup over every failing endpoint, to no margin. On the global route of
# c2b306e, with this bound given, the repair ran to its own end in 19 minutes
# (1,779 passes in its log) and left 229 of 969 endpoints (TNS -2.9 ns).
export ROUTE_SETUP_ARGS = -setup_margin 0 -repair_tns 100 -max_iterations 1000
