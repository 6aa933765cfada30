# outline
# The die is set from the partition's abstract before the floorplan is made.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/erne_l1d/outline.tcl

# pins, partitions, tag macros and supply grid
# The pins are placed after the grid, whose straps they keep off; the footprint
# hook names the same script so that the flow leaves the pins to it.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/erne_l1d/pins.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/erne_l1d/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/erne_l1d/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/erne_l1d/pdn.tcl

# scan flops
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/swap.tcl
