# clock tree
# SRAM clock pins are hung on the register tree once it is built, and the port
# budgets follow the tree, so the constraints are read again after that and
# repair runs last.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export FLOW_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/erne_l1d_part_flow.sdc
export HOLD_SLACK_MARGIN = 10
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
