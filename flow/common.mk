# kit
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_BUILD)/kit/asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# views of the typical corner, which the flow does not time
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Yosys buffers its mapping for its own load model, and the resizer sizes the
# netlist afresh.
export REMOVE_ABC_BUFFERS = 1
