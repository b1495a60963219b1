# Probe test on the full RTL; `bad` must fail where ahb_regs accepts a result on its bin alone, or on OLD_RTL=DIR

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/probe
SEEDS ?= 1 2 3 4
JOBS  ?= 2
# wall-clock limit of one run, on top of the bench's own time limit
RUN_SECONDS ?= 900
OLD_RTL ?=

TEST_DIR    := $(ROOT)/tests/unit/probe
CONTROL_DIR := $(ROOT)/tests/unit/control
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --timescale 1ns/1ps --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-lint -Wno-style

# design files as tb/run.sh takes them, from design.json
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
RTL_SOURCES  := $(addprefix $(ROOT)/,$(DESIGN_FILES))

ifneq ($(strip $(OLD_RTL)),)
BAD_NAME        := old
BAD_RTL_SOURCES := $(addprefix $(abspath $(OLD_RTL))/,$(notdir $(DESIGN_FILES)))
else
BAD_NAME        := broken
BAD_RTL_SOURCES := $(foreach file,$(DESIGN_FILES),$(if $(filter rtl/ahb_regs.sv,$(file)),$(BUILD)/broken/ahb_regs.sv,$(ROOT)/$(file)))
endif

# the kit's memory models and the clock gate cell, as in tb/run.sh
MODELS := $(ROOT)/tb/models/sg13g2_slgcp_1.v \
          $(foreach macro,2P_512x32 2P_256x32 1P_512x32 1P_512x16 2P_512x16,$(SRAM_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
          $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BENCH_SOURCES := $(CONTROL_DIR)/ahb_test_pkg.sv $(CONTROL_DIR)/ahb_master.sv $(TEST_DIR)/tb_probe.sv

.PHONY: all probe bad clean
all: probe

# The broken copy accepts a result on its bin alone, as before the tag.
$(BUILD)/broken/ahb_regs.sv: $(ROOT)/rtl/ahb_regs.sv
	mkdir -p $(@D)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  broken, count = re.subn(r"assign probe_accept = [^;]*;", "assign probe_accept = msg_valid & msg_probe_valid & probe_valid & (msg_probe_bin == probe_bin) & ~write_probe;", text); \
	  sys.exit("cannot break probe_accept") if count != 1 else open(sys.argv[2], "w").write(broken)' $< $@

$(BUILD)/tb_probe/Vtb_probe: $(RTL_SOURCES) $(MODELS) $(BENCH_SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_probe -Mdir $(BUILD)/tb_probe $(RTL_SOURCES) $(MODELS) \
	  $(BENCH_SOURCES) > $(BUILD)/tb_probe.build.log 2>&1 || (tail -30 $(BUILD)/tb_probe.build.log; exit 1)

$(BUILD)/bad_$(BAD_NAME)/Vtb_probe: $(BAD_RTL_SOURCES) $(MODELS) $(BENCH_SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_probe -Mdir $(BUILD)/bad_$(BAD_NAME) $(BAD_RTL_SOURCES) $(MODELS) \
	  $(BENCH_SOURCES) > $(BUILD)/bad_$(BAD_NAME).build.log 2>&1 || (tail -30 $(BUILD)/bad_$(BAD_NAME).build.log; exit 1)

# every seed must pass; a seed also sets the random start state and the clock phases
probe: $(BUILD)/tb_probe/Vtb_probe
	@for seed in $(SEEDS); do \
	  log=$(BUILD)/tb_probe.seed$$seed.log; \
	  timeout $(RUN_SECONDS) $(BUILD)/tb_probe/Vtb_probe +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  status=$$?; \
	  echo "tb_probe seed $$seed: $$(grep -h 'checks,' $$log)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then \
	    grep -h -m 20 -i 'error\|time-out\|time limit' $$log; echo "tb_probe seed $$seed FAILED ($$log)"; exit 1; \
	  fi; \
	done

# every seed must fail on a check of the bench (not on a crash or a wall-clock time-out)
bad: $(BUILD)/bad_$(BAD_NAME)/Vtb_probe
	@for seed in $(SEEDS); do \
	  log=$(BUILD)/bad_$(BAD_NAME).seed$$seed.log; \
	  timeout $(RUN_SECONDS) $(BUILD)/bad_$(BAD_NAME)/Vtb_probe +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  status=$$?; \
	  echo "tb_probe on $(BAD_NAME) RTL, seed $$seed: $$(grep -h 'checks,' $$log)"; \
	  grep -h '^case .*: FAIL' $$log; \
	  if [ $$status -eq 0 ] || grep -q '^PASS' $$log || ! grep -q '^FAIL' $$log; then \
	    echo "tb_probe did not fail on the $(BAD_NAME) RTL with seed $$seed ($$log)"; exit 1; \
	  fi; \
	done; \
	echo "tb_probe fails on the $(BAD_NAME) RTL for every seed, as it must"

clean:
	rm -rf $(BUILD)/tb_probe $(BUILD)/bad_old $(BUILD)/bad_broken $(BUILD)/*.log
