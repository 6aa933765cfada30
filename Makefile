BUILD ?= build
NUM_CORES ?= 4
SIGNOFF ?= signoff

export BUILD NUM_CORES

.PHONY: all test proofs proof-unchanged-ports proof-pair-parts bench mutants early early-part early-top lint model signoff signoff-part signoff-top clean

all: test

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

# every landing: the bench with its mutants and coverage, the early checks of
# both levels and the partition's flow through global placement with its
# floorplan checks, in three make processes side by side (ORFS steps of one level must not run under make -j)
TEST_LOGS = $(BUILD)/test
test: flow-kit
	mkdir -p $(TEST_LOGS)
	status=0; \
	$(MAKE) bench NUM_CORES=4 >$(TEST_LOGS)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) early-top NUM_CORES=4 >$(TEST_LOGS)/early_top.log 2>&1 & top=$$!; \
	$(MAKE) ci-flow early-part NUM_CORES=6 >$(TEST_LOGS)/partition.log 2>&1 & partition=$$!; \
	$(MAKE) proofs >$(TEST_LOGS)/proofs.log 2>&1 || status=1; \
	wait $$bench || status=1; \
	wait $$top || status=1; \
	wait $$partition || status=1; \
	for log in proofs bench early_top partition; do echo "=== $$log"; tail -n 30 $(TEST_LOGS)/$$log.log; done; \
	exit $$status

# a proof script $(1), run as it is and then on its bad input $(2), which it must
# not pass; $(3) names the proof in the messages
define proof_and_bad_input
	$(1)
	if $(1) $(2); then \
	  echo "proofs: $(3) passed its bad input"; exit 1; \
	else \
	  echo "proofs: $(3) failed on its bad input, as it must"; \
	fi
endef

# the proofs for three survivors of the mutants check
proofs:
	$(call proof_and_bad_input,tb/proofs/return_slot.sh,tests/cases/return_slot_kind_early.sed,the return slot's proof)
	$(call proof_and_bad_input,tb/proofs/clear_status.sh,tests/cases/clear_reset_busy.sed,the tag clear's proof)
	$(call proof_and_bad_input,tb/proofs/fill_gate.sh,tests/cases/fill_gate_rotate_free.sed,the fill input's proof)

# the issue stage, fill input and miss table against the RTL before their timing
# restructure; not part of test, since it names the commit before the restructure
proof-unchanged-ports:
	$(call proof_and_bad_input,tb/proofs/unchanged_ports.sh,tests/cases/fill_hold_offered_ignored.sed,the unchanged-ports proof)

# the coalescer with its lane-pair compares in four parts against the RTL before
# that change; not part of test, since it names the commit before the change
proof-pair-parts:
	$(call proof_and_bad_input,tb/proofs/pair_parts.sh,tests/cases/pair_parts_bit_lost.sed,the pair-parts proof)

bench:
	$(SIGNOFF) run signoff/erne_l1d.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run signoff/erne_l1d.toml --only mutants -j $(NUM_CORES) --out $(BUILD)/signoff/mutants

# constraints of each level before routing: the partition as placed by ci-flow,
# the top on its quick synthesis, which keeps the register names of the full one
EARLY_PART = $(BUILD)/erne_l1d_part/results/asap7/erne_l1d_part/base/3_3_place_gp.odb
EARLY_TOP = $(BUILD)/erne_l1d_quick/results/asap7/erne_l1d/base/1_2_yosys.v

early: early-part early-top

early-part: ci-flow
	$(SIGNOFF) run signoff/erne_l1d_part.toml --early $(EARLY_PART) -j $(NUM_CORES) --out $(BUILD)/signoff/erne_l1d_part.early

early-top: flow-erne_l1d-synth-quick
	$(SIGNOFF) run signoff/erne_l1d.toml --early $(EARLY_TOP) -j $(NUM_CORES) --out $(BUILD)/signoff/erne_l1d.early

# every level from a clean build to GDS, then the sign-off of the partition and
# of the top, the hand-off views and the project's own checks
signoff: signoff-top views checks

# the partition as repaired on its routed database (eco variant)
signoff-part: flow-erne_l1d_part-eco flow-erne_l1d_part-abstract
	$(SIGNOFF) run signoff/erne_l1d_part.toml -j $(NUM_CORES) --out $(BUILD)/signoff/erne_l1d_part

# The top is built on the partition's final views, written from its repaired
# routed database. An early start on the tree-stage views (TOP_ABSTRACT_SOURCE=4_cts)
# left the top's grid short of the final obstructions and its tree balanced to
# latencies about 100 ps off the routed partition's.
TOP_ABSTRACT_SOURCE ?= 6_final
# The top is then repaired on its routed database, as the partition is, and
# signed off as the eco variant.
signoff-top: signoff-part
	$(MAKE) flow-erne_l1d-eco FLOW_ABSTRACT_SOURCE=$(TOP_ABSTRACT_SOURCE)
	$(SIGNOFF) run signoff/erne_l1d.toml -j $(NUM_CORES) --out $(BUILD)/signoff/erne_l1d

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Itb/models $$(python3 scripts/design_files.py designs/erne_l1d.json) tb/models/*.sv --top-module erne_l1d

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(BUILD)/*
