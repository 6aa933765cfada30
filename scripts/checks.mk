BUILD ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

CHECKS_DIR = $(BUILD)/checks
CHECKS_SIGNOFF ?= $(BUILD)/signoff
CHECKS_STAGE ?= 6_final
# the top as signed off: repaired on its routed database (eco variant)
CHECKS_VARIANT ?= eco
CHECKS_PART_VARIANT ?= eco
CHECKS_PART_ODB = $(BUILD)/erne_l1d_part/results/asap7/erne_l1d_part/$(CHECKS_PART_VARIANT)/$(CHECKS_STAGE).odb
CHECKS_TOP_ODB = $(BUILD)/erne_l1d/results/asap7/erne_l1d/$(CHECKS_VARIANT)/$(CHECKS_STAGE).odb
CHECKS_PART_SYNTH = $(BUILD)/erne_l1d_part/results/asap7/erne_l1d_part/base/1_2_yosys.v
CHECKS_TOP_SYNTH = $(BUILD)/erne_l1d/results/asap7/erne_l1d/base/1_2_yosys.v
CHECKS_TIMEOUT ?= 3600
CHECKS_OPENROAD = timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit
CHECKS_STA = timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads $(NUM_CORES) -exit

export CHECK_THREADS = $(NUM_CORES)
export FLOW_HOME

CHECKS = check-fourstate check-scan-shift check-slvt-share check-gated-flops check-withdrawn check-flat-timing \
  check-clock-skew check-idle-power check-ir-sum check-views
CHECKS_BAD = $(patsubst check-%,checks-bad-%,$(filter-out check-withdrawn,$(CHECKS)))

.PHONY: checks $(CHECKS) checks-bad checks-bad-dir $(CHECKS_BAD)

checks: $(CHECKS)

# Icarus cannot read the top's RTL, so the top is simulated as its synthesized netlist.
check-fourstate:
	scripts/fourstate.sh erne_l1d_part $(CHECKS_DIR)/fourstate rtl
	scripts/fourstate.sh erne_l1d $(CHECKS_DIR)/fourstate rtl $(CHECKS_TOP_SYNTH) $(CHECKS_PART_SYNTH)

check-scan-shift:
	scripts/scan_shift.sh $(CHECKS_DIR)/scan/erne_l1d_part $(CHECKS_PART_ODB)
	scripts/scan_shift.sh $(CHECKS_DIR)/scan/erne_l1d $(CHECKS_TOP_ODB) $(CHECKS_PART_ODB)

check-slvt-share:
	CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_BLOCKS=$(CHECKS_PART_ODB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

check-gated-flops:
	CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_BLOCKS=$(CHECKS_PART_ODB) $(CHECKS_OPENROAD) scripts/gated_flops.tcl

check-withdrawn:
	scripts/check_withdrawn.sh $(BUILD)/erne_l1d_part $(BUILD)/erne_l1d $(CHECKS_SIGNOFF)/erne_l1d_part $(CHECKS_SIGNOFF)/erne_l1d

check-flat-timing:
	FLAT_SIGNOFF=$(CHECKS_SIGNOFF) FLAT_OUT=$(CHECKS_DIR)/flat_timing $(CHECKS_STA) scripts/flat_timing.tcl

check-clock-skew:
	FLAT_SIGNOFF=$(CHECKS_SIGNOFF) FLAT_OUT=$(CHECKS_DIR)/clock_skew $(CHECKS_STA) scripts/clock_skew.tcl

check-idle-power:
	scripts/idle_power.sh $(CHECKS_DIR)/idle_power $(CHECKS_SIGNOFF)

check-ir-sum:
	python3 scripts/ir_sum.py $(CHECKS_SIGNOFF)/erne_l1d_part/report.json $(CHECKS_SIGNOFF)/erne_l1d/report.json

# the top timed with the partition's Liberty view against flat, from the hand-off views (make views)
check-views:
	VIEWS_DIR=$(VIEWS) VIEWS_OUT=$(CHECKS_DIR)/views $(CHECKS_STA) scripts/check_views.tcl

# bad inputs
# Each check must fail on a bad input for its own reason: with a FAIL line of its figure, and not
# because it cannot run.
CHECKS_BAD_DIR = $(CHECKS_DIR)/bad
checks_expect_fail = $(1) >$(CHECKS_BAD_DIR)/$(2).log 2>&1; status=$$?; cat $(CHECKS_BAD_DIR)/$(2).log; \
  test $$status -ne 0 && grep -q '^$(2): FAIL' $(CHECKS_BAD_DIR)/$(2).log && ! grep -q '^$(2): FAIL cannot run' $(CHECKS_BAD_DIR)/$(2).log
checks_views = GOOD_ODB=$(1) VIEWS_OUT=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECKS_OPENROAD) tests/cases/placed_views.tcl

checks-bad: $(CHECKS_BAD)

checks-bad-dir:
	mkdir -p $(CHECKS_BAD_DIR)

# the partition's return valid without its reset, and the top's netlist with both flops of its clk_mmu reset
# synchronizer held released
checks-bad-fourstate: checks-bad-dir
	rm -rf $(CHECKS_BAD_DIR)/rtl
	cp -r rtl $(CHECKS_BAD_DIR)/rtl
	sed -i -f tests/cases/fourstate_no_reset.sed $(CHECKS_BAD_DIR)/rtl/erne_l1d_part.sv
	$(call checks_expect_fail,scripts/fourstate.sh erne_l1d_part $(CHECKS_BAD_DIR)/fourstate_run $(CHECKS_BAD_DIR)/rtl,fourstate)
	sed -f tests/cases/fourstate_mmu_reset_held.sed $(CHECKS_TOP_SYNTH) >$(CHECKS_BAD_DIR)/mmu_reset_held.v
	test "$$(grep -c "\.RESETN(1'b1)" $(CHECKS_BAD_DIR)/mmu_reset_held.v)" -eq 2 \
	  || { echo "fourstate: FAIL cannot run: the two flops of the clk_mmu reset synchronizer not found"; exit 1; }
	$(call checks_expect_fail,scripts/fourstate.sh erne_l1d $(CHECKS_BAD_DIR)/fourstate_netlist_run rtl \
	  $(CHECKS_BAD_DIR)/mmu_reset_held.v $(CHECKS_PART_SYNTH),fourstate)

# one scan register with its scan enable tied low, and the scan mux of one of the top's registers with an
# asynchronous pin with its scan enable tied low
checks-bad-scan-shift: checks-bad-dir
	GOOD_ODB=$(CHECKS_PART_ODB) BAD_ODB=$(CHECKS_BAD_DIR)/scan_enable.odb BREAK=enable $(CHECKS_OPENROAD) tests/scan/break_chain.tcl
	$(call checks_expect_fail,scripts/scan_shift.sh $(CHECKS_BAD_DIR)/scan_shift_run $(CHECKS_BAD_DIR)/scan_enable.odb,scan_shift)
	GOOD_ODB=$(CHECKS_TOP_ODB) BAD_ODB=$(CHECKS_BAD_DIR)/scan_mux.odb BREAK=mux $(CHECKS_OPENROAD) tests/scan/break_chain.tcl
	$(call checks_expect_fail,scripts/scan_shift.sh $(CHECKS_BAD_DIR)/scan_mux_run $(CHECKS_BAD_DIR)/scan_mux.odb $(CHECKS_PART_ODB),scan_shift)

# every cell of both levels swapped to SLVT
checks-bad-slvt-share: checks-bad-dir
	GOOD_ODB=$(CHECKS_PART_ODB) BAD_ODB=$(CHECKS_BAD_DIR)/all_slvt_part.odb $(CHECKS_OPENROAD) tests/cases/all_slvt.tcl
	GOOD_ODB=$(CHECKS_TOP_ODB) BAD_ODB=$(CHECKS_BAD_DIR)/all_slvt_top.odb $(CHECKS_OPENROAD) tests/cases/all_slvt.tcl
	$(call checks_expect_fail,CHECK_ODB=$(CHECKS_BAD_DIR)/all_slvt_top.odb CHECK_BLOCKS=$(CHECKS_BAD_DIR)/all_slvt_part.odb \
	  $(CHECKS_OPENROAD) scripts/slvt_share.tcl,slvt_share)

# the top's clock gates bypassed, the partitions' root gates among them
checks-bad-gated-flops: checks-bad-dir
	GOOD_ODB=$(CHECKS_TOP_ODB) BAD_ODB=$(CHECKS_BAD_DIR)/bypass_gates.odb $(CHECKS_OPENROAD) tests/cases/bypass_gates.tcl
	$(call checks_expect_fail,CHECK_ODB=$(CHECKS_BAD_DIR)/bypass_gates.odb CHECK_BLOCKS=$(CHECKS_PART_ODB) $(CHECKS_OPENROAD) scripts/gated_flops.tcl,gated_flops)

# both levels' views, with every cell three times as slow
checks-bad-flat-timing: checks-bad-dir
	$(call checks_views,$(CHECKS_PART_ODB),$(CHECKS_BAD_DIR)/slow_views)
	$(call checks_views,$(CHECKS_TOP_ODB),$(CHECKS_BAD_DIR)/slow_views)
	$(call checks_expect_fail,FLAT_TOP=erne_l1d FLAT_SIGNOFF=$(CHECKS_BAD_DIR)/slow_views FLAT_CONFIG=tests/cases/flat_slow_cells.toml \
	  FLAT_OUT=$(CHECKS_BAD_DIR)/flat_timing_run $(CHECKS_STA) scripts/flat_timing.tcl,flat_timing)

# one clock gate of the top clocked through 12 more buffers
checks-bad-clock-skew: checks-bad-dir
	GOOD_ODB=$(CHECKS_TOP_ODB) BAD_ODB=$(CHECKS_BAD_DIR)/late_clock.odb $(CHECKS_OPENROAD) tests/cases/late_clock.tcl
	$(call checks_views,$(CHECKS_PART_ODB),$(CHECKS_BAD_DIR)/late_views)
	$(call checks_views,$(CHECKS_BAD_DIR)/late_clock.odb,$(CHECKS_BAD_DIR)/late_views)
	$(call checks_expect_fail,FLAT_SIGNOFF=$(CHECKS_BAD_DIR)/late_views FLAT_OUT=$(CHECKS_BAD_DIR)/clock_skew_run \
	  $(CHECKS_STA) scripts/clock_skew.tcl,clock_skew)

# the partitions' root clock gates held open, which keeps the function and the idle partitions' clocks
checks-bad-idle-power: checks-bad-dir
	GOOD_ODB=$(CHECKS_TOP_ODB) BAD_ODB=$(CHECKS_BAD_DIR)/open_gates.odb $(CHECKS_OPENROAD) tests/cases/open_partition_gates.tcl
	$(call checks_views,$(CHECKS_PART_ODB),$(CHECKS_BAD_DIR)/open_gates_views)
	$(call checks_views,$(CHECKS_BAD_DIR)/open_gates.odb,$(CHECKS_BAD_DIR)/open_gates_views)
	$(call checks_expect_fail,scripts/idle_power.sh $(CHECKS_BAD_DIR)/idle_power_run $(CHECKS_BAD_DIR)/open_gates_views,idle_power)

# a partition drop of 0.9% and a top drop of 2.4% on VDD
checks-bad-ir-sum: checks-bad-dir
	$(call checks_expect_fail,python3 scripts/ir_sum.py tests/cases/ir_partition.json tests/cases/ir_top.json,ir_sum)

# the partition's fast Liberty view in place of its slow one
checks-bad-views: checks-bad-dir
	tests/cases/views_wrong_corner.sh $(VIEWS) $(CHECKS_BAD_DIR)/wrong_corner_views
	$(call checks_expect_fail,VIEWS_DIR=$(CHECKS_BAD_DIR)/wrong_corner_views VIEWS_CORNERS=SS VIEWS_MODES=func \
	  VIEWS_OUT=$(CHECKS_BAD_DIR)/views_run $(CHECKS_STA) scripts/check_views.tcl,views)
