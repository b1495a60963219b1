# Unit tests of the register file and the clock-domain crossings

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/control
SEEDS ?= 1 2 3 4

TEST_DIR := $(ROOT)/tests/unit/control
RTL_DIR  := $(ROOT)/rtl

VERILATOR_FLAGS := --binary --timing -j 1 --timescale 1ns/1ps --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM

COMMON_SOURCES := $(RTL_DIR)/liger_rfi_pkg.sv $(TEST_DIR)/ahb_test_pkg.sv $(RTL_DIR)/reset_sync.sv \
                  $(RTL_DIR)/sync_bit.sv $(RTL_DIR)/clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.v \
                  $(TEST_DIR)/ahb_master.sv

tb_ahb_regs_SOURCES := $(COMMON_SOURCES) $(RTL_DIR)/ahb_regs.sv $(TEST_DIR)/tb_ahb_regs.sv
tb_control_SOURCES  := $(COMMON_SOURCES) $(RTL_DIR)/ahb_regs.sv $(RTL_DIR)/config_sync.sv \
                       $(RTL_DIR)/status_sync.sv $(TEST_DIR)/tb_control.sv

BENCHES := tb_ahb_regs tb_control

.PHONY: all $(BENCHES) clean
all: $(BENCHES)

# build and run one bench for every seed; a seed also sets the random start state
define bench_rules
$(BUILD)/$(1)/V$(1): $$($(1)_SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module $(1) -Mdir $(BUILD)/$(1) $$($(1)_SOURCES) \
	  > $(BUILD)/$(1).build.log 2>&1 || (cat $(BUILD)/$(1).build.log; exit 1)

$(1): $(BUILD)/$(1)/V$(1)
	@for seed in $(SEEDS); do \
	  $(BUILD)/$(1)/V$(1) +verilator+seed+$$$$seed +verilator+rand+reset+2 > $(BUILD)/$(1).seed$$$$seed.log 2>&1; \
	  status=$$$$?; \
	  echo "$(1) seed $$$$seed: $$$$(grep -h 'checks,' $(BUILD)/$(1).seed$$$$seed.log)"; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^PASS' $(BUILD)/$(1).seed$$$$seed.log; then \
	    grep -m 20 -i 'error' $(BUILD)/$(1).seed$$$$seed.log; exit 1; \
	  fi; \
	done
endef

$(foreach bench,$(BENCHES),$(eval $(call bench_rules,$(bench))))

clean:
	rm -rf $(addprefix $(BUILD)/,$(BENCHES)) $(BUILD)/*.log
