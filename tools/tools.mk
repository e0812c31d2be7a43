# The team's tools, and the command lines that name them

SYNTHESIS = gatesyn
PLACE_ROUTE = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# Synthesis of $(SYNTH_DIR)/mte.v at $(NUM_CORES) threads
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-040|FLOW-046|PROOF-001|SDC-002)\]' $(SYNTH_DIR)/synth.log || true
endef

# A layout script, $(1), at $(NUM_CORES) threads
define run_layout_script
	$(PLACE_ROUTE) -exit -no_init -threads $(NUM_CORES) $(1)
endef

# Clock tree options of the place-and-route tool
# The skew bound holds port registers near the mean arrival; without one the
# tree builder spends up to 0.8 ns of skew on timing. With the clock gates
# the builder's own skew at a bound of 0.3 ns rose to 0.33 ns and left hold
# paths between gated groups at 0.11 ns. A bound of 0.1 ns gave a tree of 7
# levels with 0.156 ns of its own skew, where 0.15 ns gave 9 levels and
# 0.224 ns, and sign-off's setup rose from 0.771 to 0.959 ns.
export CTS_TOOL_ARGS = -max_skew 0.1

# Setup moves of the repairs before routing: sizing and pin swaps
# Setup holds about 0.6 ns after the tree, yet the repair there took out
# 2,367 of the placement repair's buffers and put 2,779 back for no gain in
# slack (route-44), and did so again with -skip_buffering (2,867 out, 3,246
# in, route-50), so buffering is left out of its moves.
export SETUP_MOVE_SEQUENCE = size,swap

# Steps of the setup repairs before routing (tools/setup_steps.tcl): the
# repair closes a miss of under 4% of the period (0.35 ns) at any price, and
# leaves a larger one mostly as it is
export SETUP_STEP = 0.3

# Equivalence of the placed netlist with the RTL
run_equivalence = PLACE_ROUTE=$(PLACE_ROUTE) FLOW_RESULTS=$(FLOW_RESULTS) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) sh tools/eqcheck.sh

# Unit test simulation: UNIT_SIM takes a file list, a top and plusargs, and
# UNIT_SIM_SOURCES takes source files, --top and plusargs.
UNIT_SIM = $(CURDIR)/tools/unit_sim.sh
UNIT_SIM_SOURCES = $(SIMULATOR) sim --timescale 1ns/1ps --seed 1

# Synthesis of the RTL in the folder $(1) into the folder $(2), for an ECO
define run_synthesis_of
	mkdir -p $(2)
	RTL_DIR=$(1) SYNTH_DIR=$(2) NUM_CORES=$(NUM_CORES) $(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 \
		|| { tail -20 $(2)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-040|FLOW-046|PROOF-001|SDC-002)\]' $(2)/synth.log || true
endef

# An ECO patch module $(1) mapped onto the cell types $(3) into $(2)
define run_eco_mapping
	mkdir -p $(dir $(2))
	ECO_PATCH=$(1) ECO_MAPPED=$(2) ECO_CELLS="$(3)" $(SYNTHESIS) tools/eco_map.tcl > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
	grep -E '^(Warning|Note): \[FLOW-040\]' $(basename $(2)).log
	grep -E '^Note: \[PROOF-001\] self-check: proved' $(basename $(2)).log \
		|| { echo "the mapping of $(1) is not proved equal to it"; exit 1; }
endef
