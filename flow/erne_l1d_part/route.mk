# layout stream
# The kit's fakeram macros ship an abstract and no layout.
export GDS_ALLOW_EMPTY = fakeram.*

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/erne_l1d_part/route.tcl
