# global routing
# A scan chain that ends on a synchronizer's first stage is given another end.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/erne_l1d/route.tcl

# routing and the final report
# The platform gives M8 and M9 no resistance, which stops the final report's
# supply analysis on the top's straps there.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/erne_l1d/final_rc.tcl

# layout stream
# The partitions come from their own run. The kit's fakeram macros ship an abstract
# and no layout.
export ADDITIONAL_GDS = $(FLOW_BUILD)/erne_l1d_part/results/asap7/erne_l1d_part/eco/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
