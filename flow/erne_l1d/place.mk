# global placement
# The port registers stand beside their pins (port_regions.tcl), so the pins'
# nets are short and take no port buffer.
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/erne_l1d/global_place.tcl

# scan chains 8 to 10 hold the clk_core registers, chain 11 the clk_mmu registers
export SCAN_CHAINS = clk_core:8,9,10 clk_mmu:11

# resizing, setup repair and detailed placement
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/erne_l1d/resize.tcl
