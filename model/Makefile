BUILD ?= $(abspath ../build)/model
THREADS ?= 3
FAULT_THREADS ?= 1
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := messages pipeline
RUNS := $(MODELS) messages_rtl
RUMUR_FLAGS := --deadlock-detection stuck

# every fix of a model can be switched off, and each such variant must fail
fixes = $(shell sed -n 's/^  \(FIX_[A-Z_]*\): true;/\1/p' erne_l1d_$(1).m)
FAULTS := $(foreach model,$(MODELS),$(addprefix $(model)-,$(call fixes,$(model))))

.PHONY: all faults $(RUNS:%=run-%) $(FAULTS:%=fault-%) fault-messages_rtl-FALL_SEEN

all: $(RUNS:%=run-%)

faults: $(FAULTS:%=fault-%) fault-messages_rtl-FALL_SEEN

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

$(BUILD)/%.c: erne_l1d_%.m | $(BUILD)
	$(RUMUR) --quiet $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

# the message model with the handshake rule of the RTL
$(BUILD)/erne_l1d_messages_rtl.m: erne_l1d_messages.m | $(BUILD)
	sed 's/^  RTL_HANDSHAKE: false;/  RTL_HANDSHAKE: true;/' $< > $@
	grep -q '^  RTL_HANDSHAKE: true;' $@

$(BUILD)/messages_rtl.c: $(BUILD)/erne_l1d_messages_rtl.m
	$(RUMUR) --quiet $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

.SECONDARY:

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 $(CFLAGS) -o $@ $< -lpthread

# a run that errs, times out or prints no verdict fails
$(RUNS:%=run-%): run-%: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; \
	  sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log; \
	  grep 'liveness property' $(BUILD)/$*.log; \
	  exit 1; \
	fi; \
	echo "$*: pass, $$states, $$seconds s wall, $(THREADS) threads"

# a variant that passes means the model cannot see that fault; one thread each
# gives the same counterexample on every run
$(FAULTS:%=fault-%): fault-%: | $(BUILD)/faults
	@model=$(word 1,$(subst -, ,$*)); \
	fix=$(word 2,$(subst -, ,$*)); \
	base=$(BUILD)/faults/$*; \
	sed "s/^  $$fix: true;/  $$fix: false;/" erne_l1d_$$model.m > $$base.m; \
	grep -q "^  $$fix: false;" $$base.m || { echo "$*: FAIL, no switch $$fix"; exit 1; }; \
	$(RUMUR) --quiet $(RUMUR_FLAGS) --threads $(FAULT_THREADS) --output $$base.c $$base.m || exit 1; \
	$(CC) -std=c11 $(CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	timeout $(TIME_LIMIT) $$base > $$base.log 2>&1; \
	status=$$?; \
	verdict=$$(sed -n '/error trace for the error/{n;n;p;}' $$base.log | tr -d '\t'); \
	if [ -z "$$verdict" ]; then verdict=$$(grep -m1 'liveness property' $$base.log | tr -d '\t'); fi; \
	if [ $$status -eq 1 ] && [ -n "$$verdict" ]; then \
	  echo "$*: caught, $$verdict"; \
	else \
	  echo "$*: FAIL, not caught (status $$status), see $$base.log"; \
	  exit 1; \
	fi

# the RTL's rule without the time that a clk_mmu reset holds the request low
fault-messages_rtl-FALL_SEEN: $(BUILD)/erne_l1d_messages_rtl.m | $(BUILD)/faults
	@base=$(BUILD)/faults/messages_rtl-FALL_SEEN; \
	sed 's/^  FALL_SEEN: true;/  FALL_SEEN: false;/' $< > $$base.m; \
	grep -q '^  FALL_SEEN: false;' $$base.m || { echo "messages_rtl-FALL_SEEN: FAIL, no switch"; exit 1; }; \
	$(RUMUR) --quiet $(RUMUR_FLAGS) --threads $(FAULT_THREADS) --output $$base.c $$base.m || exit 1; \
	$(CC) -std=c11 $(CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	timeout $(TIME_LIMIT) $$base > $$base.log 2>&1; \
	status=$$?; \
	verdict=$$(sed -n '/error trace for the error/{n;n;p;}' $$base.log | tr -d '\t'); \
	if [ -z "$$verdict" ]; then verdict=$$(grep -m1 'liveness property' $$base.log | tr -d '\t'); fi; \
	if [ $$status -eq 1 ] && [ -n "$$verdict" ]; then \
	  echo "messages_rtl-FALL_SEEN: caught, $$verdict"; \
	else \
	  echo "messages_rtl-FALL_SEEN: FAIL, not caught (status $$status), see $$base.log"; \
	  exit 1; \
	fi
