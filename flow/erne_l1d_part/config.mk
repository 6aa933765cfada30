export DESIGN_NAME = erne_l1d_part
include $(PROJECT_ROOT)/flow/erne_l1d_part/sources.mk
export VERILOG_FILES = $(erne_l1d_part_sources)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/erne_l1d_part_flow.sdc

# data macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(PROJECT_ROOT)/flow/common.mk
include $(PROJECT_ROOT)/flow/erne_l1d_part/floorplan.mk
include $(PROJECT_ROOT)/flow/erne_l1d_part/place.mk
include $(PROJECT_ROOT)/flow/erne_l1d_part/cts.mk
include $(PROJECT_ROOT)/flow/erne_l1d_part/route.mk
