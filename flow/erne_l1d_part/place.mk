# global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/supply.tcl

# both scan chains hold clk_core registers
export SCAN_CHAINS = clk_core:0,1

# resizing and detailed placement
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/supply.tcl
