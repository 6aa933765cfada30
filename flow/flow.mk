BUILD ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

FLOW_BUILD = $(abspath $(BUILD))
FLOW_KIT = $(FLOW_BUILD)/kit/asap7
FLOW_STAGE = flow/stage.sh
PROJECT_ROOT = $(CURDIR)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

include flow/erne_l1d_part/sources.mk
include flow/erne_l1d/sources.mk
include flow/erne_l1d_part/eco.mk
include flow/erne_l1d/eco.mk

# ORFS for level $(1)
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_BUILD=$(FLOW_BUILD) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_eco = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco
flow_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
flow_stamps = $(FLOW_BUILD)/$(1)/stamps

# final layout of each level: the partition's is repaired on its routed database
flow_final_stage_erne_l1d_part = eco
flow_final_results_erne_l1d_part = $(call flow_eco,erne_l1d_part)
flow_final_stage_erne_l1d = eco
flow_final_results_erne_l1d = $(call flow_eco,erne_l1d)
flow_signoff_parasitics = $(FLOW_BUILD)/signoff/$(1).route/parasitics

.PHONY: flow-kit
flow-kit:
	$(FLOW_STAGE) $(FLOW_BUILD)/kit/stamp flow/kit/make_platform.sh $(FLOW_HOME)/platforms/asap7 -- \
	  flow/kit/make_platform.sh $(FLOW_HOME)/platforms/asap7 $(FLOW_KIT)

# stages of level $(1); each restarts only when the content of its inputs changed
define flow_level

.PHONY: flow-$(1)-synth
flow-$(1)-synth: flow-kit
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/synth \
	  $$(FLOW_BUILD)/kit/stamp flow/common.mk flow/synth flow/$(1)/config.mk flow/$(1)/sources.mk $$($(1)_sources) -- \
	  sh -c "mkdir -p $$(FLOW_BUILD)/$(1) && $$(call flow_orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TYPICAL_LIB_FILES >$$(FLOW_BUILD)/$(1)/views.txt && \
	  $$(call flow_orfs,$(1)) do-yosys-canonicalize do-yosys && \
	  scripts/check_withdrawn.sh $$(FLOW_BUILD)/$(1)"

.PHONY: flow-$(1)-floorplan
flow-$(1)-floorplan: flow-$(1)-synth
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/floorplan \
	  $$(call flow_stamps,$(1))/synth flow/$(1)/floorplan.mk flow/$(1)/pins.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl \
	  $$(wildcard flow/$(1)/outline.tcl) $$($(1)_floorplan_inputs) flow/scan/swap.tcl flow/constraints/$(1)_flow.sdc -- \
	  sh -c "cp flow/constraints/$(1)_flow.sdc $$(call flow_results,$(1))/1_2_yosys.sdc && \
	  $$(call flow_orfs,$(1)) do-1_synth do-floorplan && \
	  scripts/check_withdrawn.sh $$(FLOW_BUILD)/$(1)"

.PHONY: flow-$(1)-global-place
flow-$(1)-global-place: flow-$(1)-floorplan
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/global_place \
	  $$(call flow_stamps,$(1))/floorplan flow/$(1)/place.mk flow/scan/stitch.tcl flow/supply.tcl $$(wildcard flow/$(1)/global_place.tcl) -- \
	  sh -c "$$(call flow_orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

.PHONY: flow-$(1)-place
flow-$(1)-place: flow-$(1)-global-place
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/place \
	  $$(call flow_stamps,$(1))/global_place $$(wildcard flow/$(1)/resize.tcl flow/$(1)/port_nets.tcl) -- \
	  sh -c "$$(call flow_orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  scripts/check_withdrawn.sh $$(FLOW_BUILD)/$(1)"

.PHONY: flow-$(1)-cts
flow-$(1)-cts: flow-$(1)-place
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/cts \
	  $$(call flow_stamps,$(1))/place flow/$(1)/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/constraints/$(1)_flow.sdc $$($(1)_cts_inputs) -- \
	  sh -c "$$(call flow_orfs,$(1)) do-cts"

.PHONY: flow-$(1)-grt
flow-$(1)-grt: flow-$(1)-cts
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/grt \
	  $$(call flow_stamps,$(1))/cts $$(wildcard flow/$(1)/route.mk flow/$(1)/route.tcl flow/$(1)/port_nets.tcl) -- \
	  sh -c "$$(call flow_orfs,$(1)) do-5_1_grt"

.PHONY: flow-$(1)-route
flow-$(1)-route: flow-$(1)-grt
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/route \
	  $$(call flow_stamps,$(1))/grt $$($(1)_route_inputs) -- \
	  sh -c "$$(call flow_orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

.PHONY: flow-$(1)-final
flow-$(1)-final: flow-$(1)-route
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/final \
	  $$(call flow_stamps,$(1))/route $$($(1)_final_inputs) -- \
	  sh -c "$$(call flow_orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  scripts/check_withdrawn.sh $$(FLOW_BUILD)/$(1)"

# parasitics that sign-off extracts from the routed layout
.PHONY: flow-$(1)-route-parasitics
flow-$(1)-route-parasitics: flow-$(1)-final
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/route_parasitics \
	  $$(call flow_stamps,$(1))/final -- \
	  sh -c "signoff run signoff/$(1).toml -D variant=base --only parasitics -j $$(NUM_CORES) \
	  --out $$(FLOW_BUILD)/signoff/$(1).route"

# hold and slew repair on the routed database, as the eco variant, timed with
# the parasitics that sign-off extracted from the route; the threshold voltage
# swap runs where the level's settings give its margin
.PHONY: flow-$(1)-eco
flow-$(1)-eco: flow-$(1)-route-parasitics
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/eco \
	  $$(call flow_stamps,$(1))/final flow/eco.tcl flow/eco_vt.tcl flow/$(1)/eco.mk \
	  $$(call flow_signoff_parasitics,$(1))/SS.spef $$(call flow_signoff_parasitics,$(1))/FF.spef -- \
	  sh -c "rm -rf $$(call flow_eco,$(1)) && mkdir -p $$(call flow_eco,$(1)) && \
	  cp $$(call flow_results,$(1))/6_final.odb $$(call flow_results,$(1))/6_1_fill.sdc $$(call flow_results,$(1))/5_route.sdc $$(call flow_eco,$(1))/ && \
	  $$(call flow_orfs,$(1)) FLOW_VARIANT=eco $$($(1)_eco) ECO_PARASITICS=$$(call flow_signoff_parasitics,$(1)) \
	  RUN_SCRIPT=$$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	  test -s $$(call flow_eco,$(1))/6_1_fill.odb && \
	  $$(if $$(filter ECO_VT_MARGIN=%,$$($(1)_eco)),$$(call flow_orfs,$(1)) FLOW_VARIANT=eco $$($(1)_eco) $$($(1)_eco_flavours) RUN_SCRIPT=$$(PROJECT_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt run &&) \
	  $$(call flow_orfs,$(1)) FLOW_VARIANT=eco $$($(1)_eco_flavours) do-6_final.sdc do-6_report do-gds && \
	  scripts/check_withdrawn.sh $$(FLOW_BUILD)/$(1)"

# placed timing at the slow corner (setup) and the fast corner (hold) in the
# functional mode, and a picture of the placed layout
.PHONY: flow-$(1)-report-place
flow-$(1)-report-place: flow-$(1)-place
	$$(FLOW_STAGE) $$(call flow_stamps,$(1))/report_place \
	  $$(call flow_stamps,$(1))/place flow/report_placed.tcl flow/constraints/$(1)_func.sdc -- \
	  sh -c "$$(call flow_report,$(1),SLOW) REPORT_IMAGE=$$(FLOW_BUILD)/$(1)/$(1)_placed.png \
	  openroad -no_init -threads $$(NUM_CORES) -exit flow/report_placed.tcl >$$(FLOW_BUILD)/$(1)/placed_slow.txt && \
	  $$(call flow_report,$(1),FAST) \
	  openroad -no_init -threads $$(NUM_CORES) -exit flow/report_placed.tcl >$$(FLOW_BUILD)/$(1)/placed_fast.txt && \
	  convert $$(FLOW_BUILD)/$(1)/$(1)_placed.png -resize 560x560 -colors 32 $$(FLOW_BUILD)/$(1)/$(1)_placed_small.png"
	grep -E "^(tns|wns|worst slack)" $$(FLOW_BUILD)/$(1)/placed_slow.txt $$(FLOW_BUILD)/$(1)/placed_fast.txt

# picture of the level's final layout, small enough to keep with the run records
.PHONY: flow-$(1)-picture
flow-$(1)-picture: flow-$(1)-$$(flow_final_stage_$(1))
	PICTURE_ODB=$$(call flow_final_results_$(1))/6_final.odb PICTURE_PNG=$$(FLOW_BUILD)/$(1)/$(1)_routed.png \
	  PICTURE_ROUTING=1 PICTURE_RESOLUTION=0.27 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $$(NUM_CORES) -exit flow/picture.tcl
	convert $$(FLOW_BUILD)/$(1)/$(1)_routed.png -resize 560x560 -colors 32 $$(FLOW_BUILD)/$(1)/$(1)_routed_small.png

# checks of the placed database: constraints in every mode, macros and supplies,
# then the floorplan and scan targets
.PHONY: flow-$(1)-check-place
flow-$(1)-check-place: flow-$(1)-place
	$$(call flow_checks,$(1),3_place)

endef

# environment of the reports of level $(1) at corner $(2)
flow_report = REPORT_VIEWS=$(FLOW_BUILD)/$(1)/views.txt REPORT_CORNER=$(2) \
  REPORT_ODB=$(call flow_results,$(1))/3_place.odb REPORT_SDC=flow/constraints/$(1)_func.sdc \
  PLATFORM_DIR=$(FLOW_KIT) QT_QPA_PLATFORM=offscreen

# checks of the database $(2) of level $(1)
define flow_checks
	for mode in flow func shift; do \
	  CHECK_VIEWS=$(FLOW_BUILD)/$(1)/views.txt CHECK_ODB=$(call flow_results,$(1))/$(2).odb \
	  CHECK_SDC=flow/constraints/$(1)_$$mode.sdc PLATFORM_DIR=$(FLOW_KIT) \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_placed.tcl || exit 1; \
	done
	CHECK_ODB=$(call flow_results,$(1))/$(2).odb CHECK_SYNTH_STAT=$(call flow_reports,$(1))/synth_stat.txt \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl
	scripts/check_withdrawn.sh $(FLOW_BUILD)/$(1)
endef

$(eval $(call flow_level,erne_l1d_part))
$(eval $(call flow_level,erne_l1d))

# continuous integration: the partition through global placement, then its checks
.PHONY: ci-flow
ci-flow: flow-erne_l1d_part-global-place
	$(call flow_checks,erne_l1d_part,3_3_place_gp)

# quick synthesis of the top for the checks of its constraints in CI
# (SYNTH_QUICK in the synthesis script); the netlist lands in
# $(FLOW_BUILD)/erne_l1d_quick/results/asap7/erne_l1d/base/1_2_yosys.v
.PHONY: flow-erne_l1d-synth-quick
flow-erne_l1d-synth-quick: flow-kit
	$(FLOW_STAGE) $(FLOW_BUILD)/erne_l1d_quick/stamps/synth \
	  $(FLOW_BUILD)/kit/stamp flow/common.mk flow/synth flow/erne_l1d/config.mk flow/erne_l1d/sources.mk $(erne_l1d_sources) -- \
	  sh -c "mkdir -p $(FLOW_BUILD)/erne_l1d_quick && \
	  $(call flow_orfs,erne_l1d) WORK_HOME=$(FLOW_BUILD)/erne_l1d_quick SYNTH_QUICK=1 do-yosys-canonicalize do-yosys && \
	  scripts/check_withdrawn.sh $(FLOW_BUILD)/erne_l1d_quick"

# partition views for the top, one corner a session
# FLOW_ABSTRACT_SOURCE names the database that they are written from: the routed
# one as repaired (eco variant), with its extracted parasitics, or for an early
# start of the top the database of the tree (4_cts) or of placement (3_place).
# The views of an early source go to a folder of their own, so that a top started
# on them keeps them while the final views are written.
FLOW_ABSTRACT_SOURCE ?= 6_final
flow_abstract_suffix = $(if $(filter 6_final,$(FLOW_ABSTRACT_SOURCE)),,_$(FLOW_ABSTRACT_SOURCE))
FLOW_ABSTRACT = $(FLOW_BUILD)/erne_l1d_part/abstract$(flow_abstract_suffix)
# The top's configuration reads PART_VIEWS, which an early source overrides in every
# make below this one; the stages' commands stay as they are. The early abstract
# obstructs less of the partition than the routed one does, so the top's detailed
# route then first adds the final abstract's obstructions (final_footprint.tcl),
# and needs the final views written (make flow-erne_l1d_part-abstract).
ifneq ($(FLOW_ABSTRACT_SOURCE),6_final)
MAKEOVERRIDES += PART_VIEWS=$(FLOW_ABSTRACT)
MAKEOVERRIDES += PRE_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/flow/erne_l1d/final_footprint.tcl
MAKEOVERRIDES += PART_FINAL_LEF=$(FLOW_BUILD)/erne_l1d_part/abstract/erne_l1d_part.lef
erne_l1d_route_inputs = flow/erne_l1d/final_footprint.tcl $(FLOW_BUILD)/erne_l1d_part/abstract/erne_l1d_part.lef
flow-erne_l1d-route: flow-erne_l1d_part-final-views
endif
# the partition's final views, written from its repaired routed database whatever
# source the top started from; the top's hook before detailed route is not the
# partition's
.PHONY: flow-erne_l1d_part-final-views
flow-erne_l1d_part-final-views:
	$(MAKE) flow-erne_l1d_part-abstract FLOW_ABSTRACT_SOURCE=6_final PRE_DETAIL_ROUTE_TCL=
flow_abstract_stage_6_final = eco
flow_abstract_stage_4_cts = cts
flow_abstract_stage_3_place = place
flow_abstract_results = $(if $(filter 6_final,$(FLOW_ABSTRACT_SOURCE)),$(call flow_eco,erne_l1d_part),$(call flow_results,erne_l1d_part))
flow_abstract_spef = $(if $(filter 6_final,$(FLOW_ABSTRACT_SOURCE)),$(flow_abstract_results)/6_final.spef)
flow_abstract = ABSTRACT_VIEWS=$(FLOW_BUILD)/erne_l1d_part/views.txt ABSTRACT_CORNER=$(1) \
  ABSTRACT_ODB=$(flow_abstract_results)/$(FLOW_ABSTRACT_SOURCE).odb \
  $(if $(flow_abstract_spef),ABSTRACT_SPEF=$(flow_abstract_spef)) \
  ABSTRACT_SDC=flow/constraints/erne_l1d_part_abstract.sdc PLATFORM_DIR=$(FLOW_KIT) \
  ABSTRACT_NAME=erne_l1d_part_$(2) ABSTRACT_LIBERTY=$(FLOW_ABSTRACT)/erne_l1d_part_$(2).lib

.PHONY: flow-erne_l1d_part-abstract
flow-erne_l1d_part-abstract: flow-erne_l1d_part-$(flow_abstract_stage_$(FLOW_ABSTRACT_SOURCE))
	$(FLOW_STAGE) $(call flow_stamps,erne_l1d_part)/abstract$(flow_abstract_suffix) \
	  $(flow_abstract_results)/$(FLOW_ABSTRACT_SOURCE).odb $(flow_abstract_spef) flow/abstract.tcl flow/constraints/erne_l1d_part_abstract.sdc -- \
	  sh -c "mkdir -p $(FLOW_ABSTRACT) && \
	  $(call flow_abstract,SLOW,slow) ABSTRACT_LEF=$(FLOW_ABSTRACT)/erne_l1d_part.lef \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/abstract.tcl && \
	  $(call flow_abstract,TYPICAL,typical) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/abstract.tcl && \
	  $(call flow_abstract,FAST,fast) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/abstract.tcl"

# the top starts from the partition's views: its floorplan from the abstract, and
# its tree and timing repair from the timing views (placement reads the views of
# its time and is not run again for new ones)
erne_l1d_floorplan_inputs = $(FLOW_ABSTRACT)/erne_l1d_part.lef flow/erne_l1d/port_regions.tcl flow/port_registers.tcl
erne_l1d_cts_inputs = $(FLOW_ABSTRACT)/erne_l1d_part_slow.lib $(FLOW_ABSTRACT)/erne_l1d_part_fast.lib flow/erne_l1d/pre_cts.tcl flow/erne_l1d/post_cts.tcl flow/erne_l1d/split_clocks.tcl flow/erne_l1d/gate_clocks.tcl flow/erne_l1d/port_nets.tcl
flow-erne_l1d-floorplan: flow-erne_l1d_part-abstract

# each check of the flow on its bad inputs under tests/cases, which it must fail
# with the named message; the inputs are made from the database of ci-flow
FLOW_BAD = $(FLOW_BUILD)/flow_bad
flow_bad_odb = $(call flow_results,erne_l1d_part)/3_3_place_gp.odb

# make bad database $(2) from the good one by case script $(1)
flow_bad_case = CASE_ODB=$(flow_bad_odb) CASE_OUT=$(FLOW_BAD)/$(2).odb \
  openroad -no_init -threads $(NUM_CORES) -exit tests/cases/$(1) >$(FLOW_BAD)/$(2)_make.log 2>&1

# run check $(2) under name $(1) and require it to fail with message $(3)
define flow_expect_fail
	@if $(2) >$(FLOW_BAD)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi; \
	grep -q "$(3)" $(FLOW_BAD)/$(1).log || { echo "$(1): failed without '$(3)'"; tail -5 $(FLOW_BAD)/$(1).log; exit 1; }; \
	echo "$(1): fails as it must ($(3))"
endef

flow_check_placed = CHECK_VIEWS=$(FLOW_BUILD)/erne_l1d_part/views.txt PLATFORM_DIR=$(FLOW_KIT) \
  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_placed.tcl
flow_check_floorplan = CHECK_SYNTH_STAT=$(call flow_reports,erne_l1d_part)/synth_stat.txt \
  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

.PHONY: flow-checks-bad
flow-checks-bad: flow-erne_l1d_part-global-place
	rm -rf $(FLOW_BAD) && mkdir -p $(FLOW_BAD)
	$(call flow_expect_fail,placed_unmatched,CHECK_ODB=$(flow_bad_odb) CHECK_SDC=tests/cases/flow_unmatched.sdc $(flow_check_placed),cmd_opcode\* matches nothing)
	$(call flow_expect_fail,placed_unconstrained,CHECK_ODB=$(flow_bad_odb) CHECK_SDC=tests/cases/flow_unconstrained.sdc $(flow_check_placed),reports unconstrained)
	$(call flow_bad_case,flow_macro_overlap.tcl,macro_overlap)
	$(call flow_expect_fail,placed_macro_overlap,CHECK_ODB=$(FLOW_BAD)/macro_overlap.odb CHECK_SDC=flow/constraints/erne_l1d_part_func.sdc $(flow_check_placed),overlaps)
	$(call flow_bad_case,flow_supply_open.tcl,supply_open)
	$(call flow_expect_fail,placed_supply_open,CHECK_ODB=$(FLOW_BAD)/supply_open.odb CHECK_SDC=flow/constraints/erne_l1d_part_func.sdc $(flow_check_placed),is not on a POWER net)
	$(call flow_expect_fail,floorplan_utilization,CHECK_ODB=$(flow_bad_odb) CHECK_SYNTH_STAT=tests/cases/flow_synth_stat_large.txt openroad -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl,starting utilization)
	$(call flow_bad_case,flow_macro_flipped.tcl,macro_flipped)
	$(call flow_expect_fail,floorplan_macro_flipped,CHECK_ODB=$(FLOW_BAD)/macro_flipped.odb $(flow_check_floorplan),toward the outline)
	$(call flow_bad_case,flow_pin_layer.tcl,pin_layer)
	$(call flow_expect_fail,floorplan_pin_layer,CHECK_ODB=$(FLOW_BAD)/pin_layer.odb $(flow_check_floorplan),is on M5)
	$(call flow_bad_case,flow_chain_broken.tcl,chain_broken)
	$(call flow_expect_fail,floorplan_chain_broken,CHECK_ODB=$(FLOW_BAD)/chain_broken.odb $(flow_check_floorplan),breaks after)
	$(call flow_expect_fail,withdrawn,scripts/check_withdrawn.sh tests/cases/flow_withdrawn,names fakeram_256x128)
	mkdir -p $(FLOW_BAD)/withdrawn_stream
	$${PYTHON_EXE:-python3} -c 'import sys, klayout.db as db; layout = db.Layout(); layout.create_cell("fakeram_256x128"); layout.write(sys.argv[1])' \
	  $(FLOW_BAD)/withdrawn_stream/layout.gds
	$(call flow_expect_fail,withdrawn_stream,scripts/check_withdrawn.sh $(FLOW_BAD)/withdrawn_stream,names fakeram_256x128)

# the top's own bad input: a port register far from its pin, made from the top's
# placed database
.PHONY: flow-checks-bad-top
flow-checks-bad-top: flow-erne_l1d-place
	mkdir -p $(FLOW_BAD)
	CASE_ODB=$(call flow_results,erne_l1d)/3_place.odb CASE_OUT=$(FLOW_BAD)/port_register_far.odb \
	  openroad -no_init -threads $(NUM_CORES) -exit tests/cases/flow_port_register_far.tcl >$(FLOW_BAD)/port_register_far_make.log 2>&1
	$(call flow_expect_fail,floorplan_port_register_far,CHECK_ODB=$(FLOW_BAD)/port_register_far.odb openroad -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl,from its pin req_addr)

# the top's layout takes in the partition's, as repaired on its routed database
erne_l1d_final_inputs = $(call flow_eco,erne_l1d_part)/6_final.gds
flow-erne_l1d-final: flow-erne_l1d_part-eco
