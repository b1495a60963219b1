# Unit test of the median network: 16-bit values against a sort, and every 1-bit input

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/median
SEEDS ?= 1 2 3

TEST_DIR := $(ROOT)/tests/unit/median
RTL_DIR  := $(ROOT)/rtl

VERILATOR_FLAGS := --binary --timing -j 1 --build-jobs 1 --timescale 1ns/1ps -Wno-fatal \
                   -Wno-UNUSEDPARAM -Wno-LATCH --top-module tb_median25

SOURCES := $(RTL_DIR)/liger_rfi_pkg.sv $(RTL_DIR)/clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.v \
           $(RTL_DIR)/compare_exchange.sv $(RTL_DIR)/median25_stage.sv $(RTL_DIR)/median25.sv \
           $(TEST_DIR)/tb_median25.sv

.PHONY: all wide every_input bad clean
all: wide every_input

$(BUILD)/width16/Vtb_median25: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GWIDTH=16 -Mdir $(BUILD)/width16 $(SOURCES) \
	  > $(BUILD)/width16.build.log 2>&1 || (cat $(BUILD)/width16.build.log; exit 1)

$(BUILD)/width1/Vtb_median25: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GWIDTH=1 -Mdir $(BUILD)/width1 $(SOURCES) \
	  > $(BUILD)/width1.build.log 2>&1 || (cat $(BUILD)/width1.build.log; exit 1)

# random stimulus, one run per seed
wide: $(BUILD)/width16/Vtb_median25
	@for seed in $(SEEDS); do \
	  $< +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/width16.seed$$seed.log 2>&1; \
	  grep -h -E '^(PASS|FAIL)' $(BUILD)/width16.seed$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -q '^PASS' $(BUILD)/width16.seed$$seed.log || { grep -m 10 ERROR $(BUILD)/width16.seed$$seed.log; exit 1; }; \
	done

# all 2^25 inputs of zeros and ones, which proves the network
every_input: $(BUILD)/width1/Vtb_median25
	@$< +verilator+rand+reset+2 > $(BUILD)/width1.log 2>&1; \
	grep -h -E '^(PASS|FAIL)' $(BUILD)/width1.log; \
	grep -q '^PASS' $(BUILD)/width1.log || { grep -m 10 ERROR $(BUILD)/width1.log; exit 1; }

# The wide runs must fail on a network whose cell 62 in level 4 compares with bit 5
# of its b input stuck at 0, the mutant that the top-level testbench lets through.
BAD_SOURCES := $(RTL_DIR)/liger_rfi_pkg.sv $(RTL_DIR)/clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.v \
               $(TEST_DIR)/broken/compare_exchange.sv $(BUILD)/bad/median25_stage.sv $(RTL_DIR)/median25.sv \
               $(TEST_DIR)/tb_median25.sv

$(BUILD)/bad/median25_stage.sv: $(RTL_DIR)/median25_stage.sv
	mkdir -p $(@D)
	sed 's/compare_exchange #(/compare_exchange #(.STUCK((level == 4 \&\& entry == 62) ? 5 : -1),/' $< > $@
	grep -q 'STUCK' $@

$(BUILD)/bad/Vtb_median25: $(BAD_SOURCES)
	verilator $(VERILATOR_FLAGS) -GWIDTH=16 -Mdir $(BUILD)/bad $(BAD_SOURCES) \
	  > $(BUILD)/bad.build.log 2>&1 || (cat $(BUILD)/bad.build.log; exit 1)

bad: $(BUILD)/bad/Vtb_median25
	@$< +verilator+seed+1 +verilator+rand+reset+2 > $(BUILD)/bad.log 2>&1; \
	if grep -q '^PASS' $(BUILD)/bad.log; then echo "median test passed a broken network"; exit 1; fi; \
	grep -h -E '^FAIL' $(BUILD)/bad.log || { echo "median test on the broken network ended without a verdict"; exit 1; }

clean:
	rm -rf $(BUILD)/width16 $(BUILD)/width1 $(BUILD)/bad $(BUILD)/width16*.log $(BUILD)/width1*.log $(BUILD)/bad*.log
