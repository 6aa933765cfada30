export DESIGN_NAME = erne_l1d
include $(PROJECT_ROOT)/flow/erne_l1d_part/sources.mk
include $(PROJECT_ROOT)/flow/erne_l1d/sources.mk
export VERILOG_FILES = $(sort $(erne_l1d_sources) $(erne_l1d_part_sources))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/erne_l1d_flow.sdc

# the partition is hardened on its own and placed four times
export SYNTH_BLACKBOXES = erne_l1d_part

# registers without clock gates
# The enables of the synonym probe's waiting state and of the probe and walk
# fields of the issue register come from the issue decision. As gated registers
# they missed setup at their gates' enables by 67 to 80 ps at placement.
export SYNTH_LATE_ENABLES = u_probe.wait_* u_probe.active_remaining* issue_probe_* issue_page*

# tag macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# The partition's RTL is read with the top's and then set aside as a black box;
# the data macro's view lets it elaborate.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(PROJECT_ROOT)/flow/common.mk

# partition views, one for each corner, used from the floorplan on
PART_VIEWS = $(FLOW_BUILD)/erne_l1d_part/abstract
export ADDITIONAL_LEFS += $(PART_VIEWS)/erne_l1d_part.lef
export SLOW_LIB_FILES += $(PART_VIEWS)/erne_l1d_part_slow.lib
export FAST_LIB_FILES += $(PART_VIEWS)/erne_l1d_part_fast.lib

include $(PROJECT_ROOT)/flow/erne_l1d/floorplan.mk
include $(PROJECT_ROOT)/flow/erne_l1d/place.mk
include $(PROJECT_ROOT)/flow/erne_l1d/cts.mk
include $(PROJECT_ROOT)/flow/erne_l1d/route.mk
