# Unit test of the FFT's circular delay line at every depth from 2 to 32

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/delay
SEEDS ?= 1 2 3
DEPTHS := 2 4 8 16 32
WIDTH  := 32
CYCLES := 4000

TEST_DIR := $(ROOT)/tests/unit/delay
RTL_DIR  := $(ROOT)/rtl

VERILATOR_FLAGS := --binary --timing -j 1 --build-jobs 4 --timescale 1ns/1ps -Wno-fatal \
                   -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module tb_fft_circular_delay

COMMON_SOURCES := $(RTL_DIR)/clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.v
BENCH          := $(TEST_DIR)/tb_fft_circular_delay.sv
SOURCES        := $(COMMON_SOURCES) $(RTL_DIR)/fft_circular_delay.sv $(BENCH)

# build folder, sources, depth
define build_bench
	mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) -GWIDTH=$(WIDTH) -GDEPTH=$(3) -GCYCLES=$(CYCLES) -Mdir $(1) $(2) \
	  > $(1).build.log 2>&1 || (cat $(1).build.log; exit 1)
endef

.PHONY: all bad clean
.NOTPARALLEL:
all: $(addprefix depth,$(DEPTHS))

# one build per depth, one run per seed; a seed also sets the random start state
define depth_rules
.PHONY: depth$(1)
$(BUILD)/depth$(1)/Vtb_fft_circular_delay: $(SOURCES)
	$$(call build_bench,$(BUILD)/depth$(1),$(SOURCES),$(1))

depth$(1): $(BUILD)/depth$(1)/Vtb_fft_circular_delay
	@for seed in $(SEEDS); do \
	  log=$(BUILD)/depth$(1).seed$$$$seed.log; \
	  timeout 60 $$< +verilator+seed+$$$$seed +verilator+rand+reset+2 > $$$$log 2>&1; \
	  status=$$$$?; \
	  grep -h -E '^(PASS|FAIL)' $$$$log | sed "s/^/seed $$$$seed: /"; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^PASS' $$$$log; then \
	    grep -m 10 -E 'ERROR|%Error|%Fatal' $$$$log; exit 1; \
	  fi; \
	done
endef
$(foreach depth,$(DEPTHS),$(eval $(call depth_rules,$(depth))))

# Faulty copies of the RTL, one sed edit each, that the bench must fail
FAULTS    := short_delay gates_open read_offset scan_gate_off reset_select
BAD_DEPTH := 8
BAD_SEED  := 1

short_delay_EDIT   := s/POSITION_BITS'(DEPTH - 1)/POSITION_BITS'(DEPTH - 2)/
gates_open_EDIT    := s/(select\[word\])/(1'b1)/
read_offset_EDIT   := s/{WIDTH{select\[word\]}}/{WIDTH{select[(word + 1) % DEPTH]}}/
scan_gate_off_EDIT := s/(scan_en)/(1'b0)/
reset_select_EDIT  := s/select <= DEPTH'(1);/select <= DEPTH'(3);/

# A copy that the edit leaves unchanged, or that doesn't build, fails the target too.
define fault_rules
.PHONY: bad-$(1)
$(BUILD)/bad/$(1)/fft_circular_delay.sv: $(RTL_DIR)/fft_circular_delay.sv
	mkdir -p $$(dir $$@)
	sed "$($(1)_EDIT)" $$< > $$@
	@if cmp -s $$< $$@; then echo "$(1): the edit changed nothing"; rm -f $$@; exit 1; fi

$(BUILD)/bad/$(1)/bench/Vtb_fft_circular_delay: $(BUILD)/bad/$(1)/fft_circular_delay.sv $(COMMON_SOURCES) $(BENCH)
	$$(call build_bench,$(BUILD)/bad/$(1)/bench,$(COMMON_SOURCES) $$< $(BENCH),$(BAD_DEPTH))

bad-$(1): $(BUILD)/bad/$(1)/bench/Vtb_fft_circular_delay
	@log=$(BUILD)/bad/$(1)/run.log; \
	timeout 60 $$< +verilator+seed+$(BAD_SEED) +verilator+rand+reset+2 > $$$$log 2>&1; \
	if grep -q '^PASS' $$$$log; then echo "$(1): not detected"; exit 1; fi; \
	if ! grep -q '^FAIL' $$$$log; then echo "$(1): no verdict"; tail -n 5 $$$$log; exit 1; fi; \
	echo "$(1): detected, $$$$(grep -m 1 '^ERROR' $$$$log)"
endef
$(foreach fault,$(FAULTS),$(eval $(call fault_rules,$(fault))))

bad: $(addprefix bad-,$(FAULTS))
	@echo "bad: every faulty copy failed the bench"

clean:
	rm -rf $(addprefix $(BUILD)/depth,$(DEPTHS)) $(BUILD)/depth*.log $(BUILD)/bad
