# global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/supply.tcl

# scan chains 8 to 10 hold the clk_core registers, chain 11 the clk_mmu registers
export SCAN_CHAINS = clk_core:8,9,10 clk_mmu:11

# resizing, setup repair and detailed placement
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/erne_l1d/resize.tcl
