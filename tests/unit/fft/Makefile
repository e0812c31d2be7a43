# Transform unit test, one and two butterflies, every bin against the Python model

REPO := $(abspath ../../..)
BUILD_DIR ?= $(REPO)/build/unit/fft
SEED ?= 1
PYTHON ?= python3
VERILATOR ?= verilator
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SOURCES := \
	kit_models.vlt \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	sg13g2_slgcp_1.sv \
	$(REPO)/rtl/wrap_sram_2p_256x32.sv \
	$(REPO)/rtl/wrap_clock_gate.sv \
	$(sort $(wildcard $(REPO)/rtl/fft_*.sv)) \
	fft_unit_tb.sv

# Two butterflies must meet the 400-cycle budget, one gives 524 cycles by construction
CYCLE_LIMIT_2 := 400
CYCLE_LIMIT_1 := 524

.PHONY: test test-2 test-1 sim-2 sim-1 lint

test: test-2 test-1 sim-2 sim-1

lint:
	$(VERILATOR) --lint-only -Wall -DFUNCTIONAL -GNUM_BUTTERFLIES=2 --top-module fft_unit $(filter-out fft_unit_tb.sv,$(SOURCES))
	$(VERILATOR) --lint-only -Wall -DFUNCTIONAL -GNUM_BUTTERFLIES=1 --top-module fft_unit $(filter-out fft_unit_tb.sv,$(SOURCES))

$(BUILD_DIR)/cases-$(SEED)/count.hex: gen_cases.py fft_golden.py
	$(PYTHON) gen_cases.py --seed $(SEED) $(BUILD_DIR)/cases-$(SEED)

$(BUILD_DIR)/butterflies-%/Vfft_unit_tb: $(SOURCES)
	mkdir -p $(BUILD_DIR)/butterflies-$*
	$(VERILATOR) --binary --timing --assert -j 2 --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style \
		-GNUM_BUTTERFLIES=$* -GCYCLE_LIMIT=$(CYCLE_LIMIT_$*) \
		--top-module fft_unit_tb --Mdir $(BUILD_DIR)/butterflies-$* $(SOURCES)

# Run one build, keep its log and pass only on the bench's PASS line
run_bench = $(BUILD_DIR)/butterflies-$(1)/Vfft_unit_tb +cases=$(BUILD_DIR)/cases-$(SEED) +verilator+rand+reset+2 +verilator+error+limit+50 \
	+verilator+seed+$(SEED) > $(BUILD_DIR)/butterflies-$(1).log 2>&1; status=$$?; \
	grep -E '^transforms|^PASS|FAIL' $(BUILD_DIR)/butterflies-$(1).log; \
	test $$status -eq 0 && grep -q '^PASS$$' $(BUILD_DIR)/butterflies-$(1).log

test-2: $(BUILD_DIR)/butterflies-2/Vfft_unit_tb $(BUILD_DIR)/cases-$(SEED)/count.hex
	$(call run_bench,2)

test-1: $(BUILD_DIR)/butterflies-1/Vfft_unit_tb $(BUILD_DIR)/cases-$(SEED)/count.hex
	$(call run_bench,1)

# The same bench in the simulator that UNIT_SIM names, with a file list, the top and plusargs
$(BUILD_DIR)/sim-%.f: $(SOURCES)
	mkdir -p $(BUILD_DIR)
	printf '%s\n' +define+FUNCTIONAL "-G NUM_BUTTERFLIES=$*" "-G CYCLE_LIMIT=$(CYCLE_LIMIT_$*)" \
		$(abspath $(filter-out kit_models.vlt,$(SOURCES))) > $@

sim-2 sim-1: sim-%: $(BUILD_DIR)/sim-%.f $(BUILD_DIR)/cases-$(SEED)/count.hex
	@test -n "$(UNIT_SIM)" || { echo "UNIT FAIL: UNIT_SIM is not set"; exit 1; }
	$(UNIT_SIM) $< fft_unit_tb +cases=$(BUILD_DIR)/cases-$(SEED) > $(BUILD_DIR)/sim-$*.log 2>&1; status=$$?; \
	grep -E '^transforms|^PASS|FAIL' $(BUILD_DIR)/sim-$*.log; \
	test $$status -eq 0 && grep -q '^PASS$$' $(BUILD_DIR)/sim-$*.log
