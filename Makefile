# Build targets for the mte partition; run from the project root

include tools/tools.mk

NUM_CORES ?= 4
SYNTH_DIR = build/synth
GRADE_DIR = build/grade
FLOW_DIR = build/flow
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/mte/base
FLOW_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/mte/base
PLACE_DIR = build/place

RTL = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = $(wildcard constraints/*.sdc)
GRADE = $(GRADE_DIR)/derate.sdc $(GRADE_DIR)/transition.sdc $(GRADE_DIR)/clock_ndr.tcl $(GRADE_DIR)/current_limits.csv

.PHONY: all grade synth floorplan place place-timing clean-flow

all: place-timing

# Grade of the kit
grade: $(GRADE)

$(GRADE_DIR)/derate.sdc: scripts/grade/derate.py scripts/grade/kit.py
	python3 scripts/grade/derate.py --out $@

$(GRADE_DIR)/transition.sdc: scripts/grade/transition.py scripts/grade/kit.py
	python3 scripts/grade/transition.py --out $@ --report $(GRADE_DIR)/transition.txt

$(GRADE_DIR)/clock_ndr.tcl: scripts/grade/clock_ndr.py scripts/grade/kit.py
	python3 scripts/grade/clock_ndr.py --out $@

$(GRADE_DIR)/current_limits.csv: scripts/grade/current_limits.py scripts/grade/kit.py
	python3 scripts/grade/current_limits.py --out $@

# Synthesis
synth: $(SYNTH_DIR)/mte.v

$(SYNTH_DIR)/mte.v: $(RTL) $(CONSTRAINTS) $(GRADE) tools/synth.tcl
	$(run_synthesis)

# Layout through global placement
# The flow takes the netlist and constraints as its synthesis results, and
# make is told not to remake them.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PLACE_ROUTE) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/mte.v
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/mte.v $@
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) place

# Placed DEF for the early sign-off, and placed timing of both modes
$(PLACE_DIR)/mte.def: place
	mkdir -p $(PLACE_DIR)
	MODE=func PLACE_DIR=$(PLACE_DIR) FLOW_RESULTS=$(FLOW_RESULTS) $(call run_layout_script,flow/report_place.tcl)
	MODE=shift PLACE_DIR=$(PLACE_DIR) FLOW_RESULTS=$(FLOW_RESULTS) $(call run_layout_script,flow/report_place.tcl)

place-timing: $(PLACE_DIR)/mte.def

clean-flow:
	rm -rf $(FLOW_DIR) $(PLACE_DIR)
