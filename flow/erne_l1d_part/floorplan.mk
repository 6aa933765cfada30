# outline
# The first synthesis gave 1,762 um2 of cells, buffers aside, beside 5,618 um2 of
# data macros. At the starting utilization of 54% that asks for a core of 13,667 um2:
# 100.01 um (1,852 sites) by 136.62 um (506 rows), inside a margin of 1.08 um.
export DIE_AREA = 0 0 102.168 138.78
export CORE_AREA = 1.08 1.08 101.088 137.7

# pins, data macros and supply grid
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/erne_l1d_part/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/erne_l1d_part/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/erne_l1d_part/pdn.tcl

# scan flops
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/swap.tcl
