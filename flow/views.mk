# hand-off views of each level, written from its final database into
# $(VIEWS)/LEVEL: GDS, abstract LEF, Liberty at the slow, typical and fast
# corners, the final netlist, SPEF at each corner and the SDC of each mode
VIEWS = $(FLOW_BUILD)/views
VIEWS_SIGNOFF = $(FLOW_BUILD)/signoff

# final database of each level, without its extension
# The top, as the partition, is signed off as repaired on its routed database (eco variant).
VIEWS_TOP_VARIANT ?= eco
views_variant_erne_l1d_part = eco
views_variant_erne_l1d = $(VIEWS_TOP_VARIANT)
views_final = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(views_variant_$(1))/6_final

# The top's list gives the partition's views of this folder at every corner.
views_inputs_erne_l1d = $(foreach role,slow typical fast,$(VIEWS)/erne_l1d_part/erne_l1d_part_$(role).lib)
views_typical_erne_l1d = $(VIEWS)/erne_l1d_part/erne_l1d_part_typical.lib

.PHONY: views views-erne_l1d_part views-erne_l1d
views: views-erne_l1d

define views_level
views-$(1): flow-kit
	mkdir -p $$(VIEWS)/lists
	$$(call flow_orfs,$(1)) $$($(1)_eco_flavours) PART_VIEWS=$$(VIEWS)/erne_l1d_part \
	  print-SLOW_LIB_FILES print-TYPICAL_LIB_FILES print-FAST_LIB_FILES >$$(VIEWS)/lists/$(1).txt
	$$(if $$(views_typical_$(1)),sed -i 's|^TYPICAL_LIB_FILES: .*|& $$(views_typical_$(1))|' $$(VIEWS)/lists/$(1).txt)
	$$(FLOW_STAGE) $$(VIEWS)/stamps/$(1) \
	  $$(call views_final,$(1)).odb $$(call views_final,$(1)).gds $$(VIEWS)/lists/$(1).txt $$(views_inputs_$(1)) \
	  flow/views.sh flow/abstract.tcl flow/views_sdc.tcl \
	  flow/constraints/$(1)_abstract.sdc flow/constraints/$(1)_func.sdc flow/constraints/$(1)_shift.sdc -- \
	  env NUM_CORES=$$(NUM_CORES) PLATFORM_DIR=$$(FLOW_KIT) \
	  flow/views.sh $(1) $$(call views_final,$(1)) $$(views_variant_$(1)) $$(VIEWS)/lists/$(1).txt $$(VIEWS_SIGNOFF) $$(VIEWS)/$(1)
endef

$(eval $(call views_level,erne_l1d_part))
$(eval $(call views_level,erne_l1d))
views-erne_l1d: views-erne_l1d_part
