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
