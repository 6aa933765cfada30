# clock tree
# SRAM clock pins are hung on the register tree once it is built, and the port
# budgets follow the tree, so the constraints are read again after that and
# repair runs last.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/erne_l1d/post_cts.tcl
export FLOW_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/erne_l1d_flow.sdc
export HOLD_SLACK_MARGIN = 10

# Setup is repaired at placement already, so repair after the tree works on the
# worst 30% of the violating endpoints.
export FLOW_REPAIR_ARGS = -repair_tns 30
