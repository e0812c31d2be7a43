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

# ---------------------------------------------------------------------------
# Clock tree, routing and the final views

FINAL_DIR = build/final
STAGE_REPORTS = build/reports

.PHONY: cts route gds final

cts: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) cts
	mkdir -p $(STAGE_REPORTS)
	STAGE=4_1_cts FLOW_RESULTS=$(FLOW_RESULTS) STAGE_REPORTS=$(STAGE_REPORTS) $(call run_layout_script,flow/report_stage.tcl)

route: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) route
	mkdir -p $(STAGE_REPORTS)
	STAGE=5_1_grt FLOW_RESULTS=$(FLOW_RESULTS) STAGE_REPORTS=$(STAGE_REPORTS) $(call run_layout_script,flow/report_stage.tcl)
	STAGE=5_route FLOW_RESULTS=$(FLOW_RESULTS) STAGE_REPORTS=$(STAGE_REPORTS) $(call run_layout_script,flow/report_stage.tcl)

gds: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) finish

# Views as sign-off reads them, the last stage's report and a picture
final: gds
	mkdir -p $(FINAL_DIR) $(STAGE_REPORTS)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/mte.def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/mte.gds
	cp $(FLOW_RESULTS)/6_final.odb $(FINAL_DIR)/mte.odb
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/mte.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_DIR)/mte.sdc
	STAGE=6_final FLOW_RESULTS=$(FLOW_RESULTS) STAGE_REPORTS=$(STAGE_REPORTS) $(call run_layout_script,flow/report_stage.tcl)
	QT_QPA_PLATFORM=offscreen FINAL_DIR=$(FINAL_DIR) openroad -exit -no_init flow/picture.tcl
	$(MAKE) sram-reads

# Read registers against their SRAM's DOUT pins and clock leaf
SRAM_READS_DATABASE ?= $(FINAL_DIR)/mte.odb

.PHONY: sram-reads

sram-reads:
	mkdir -p $(STAGE_REPORTS)
	DATABASE=$(SRAM_READS_DATABASE) REPORT=$(STAGE_REPORTS)/sram_reads.txt \
		$(call run_layout_script,flow/report_sram_reads.tcl)

# ---------------------------------------------------------------------------
# Hand-off views for the chip top, taken from the final views that make final
# writes

VIEWS_DIR = build/views
VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_CORNERS = slow typ fast
VIEWS = $(VIEWS_DIR)/mte.gds $(VIEWS_DIR)/mte.v $(VIEWS_DIR)/mte.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mte_$(corner).lib $(VIEWS_DIR)/mte_$(corner).spef) \
	$(VIEWS_DIR)/mte_func.sdc $(VIEWS_DIR)/mte_shift.sdc

.PHONY: views

views: $(VIEWS)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --sdc constraints/func.sdc > $(VIEWS_DIR)/check.txt; \
		status=$$?; cat $(VIEWS_DIR)/check.txt; exit $$status

$(VIEWS_DIR)/mte.gds: $(FINAL_DIR)/mte.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mte.v: $(FINAL_DIR)/mte.v
	mkdir -p $(@D)
	cp $< $@

# Abstract, parasitics of the three corners and both modes' constraints
$(VIEWS_DIR)/mte.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mte_$(corner).spef) \
$(VIEWS_DIR)/mte_func.sdc $(VIEWS_DIR)/mte_shift.sdc &: $(FINAL_DIR)/mte.odb $(CONSTRAINTS) $(GRADE) \
		flow/views.tcl flow/modes.tcl flow/via_resistance.tcl
	mkdir -p $(VIEW_LOGS)
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) \
		$(call run_layout_script,flow/views.tcl) > $(VIEW_LOGS)/views.log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/views.log; exit 1; }

# Functional constraints for the timing models, without driving cells
$(VIEWS_DIR)/model_func.sdc: constraints/func.sdc constraints/common.sdc scripts/model_sdc.py
	python3 scripts/model_sdc.py constraints/func.sdc --out $@

# One timing model a session, with only that corner's libraries read
$(VIEWS_DIR)/mte_%.lib: $(VIEWS_DIR)/mte_%.spef $(VIEWS_DIR)/model_func.sdc $(FINAL_DIR)/mte.odb $(GRADE) \
		flow/timing_model.tcl
	mkdir -p $(VIEW_LOGS)
	CORNER=$* VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) MODEL_SDC=$(VIEWS_DIR)/model_func.sdc \
		$(call run_layout_script,flow/timing_model.tcl) > $(VIEW_LOGS)/model_$*.log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/model_$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Checks of the placed design, unit tests and continuous integration

SIGNOFF_CONFIG = signoff/mte.toml
LAYOUT_CASES = tests/cases/layout
CHECK_DIR = build/checks
UNIT_DIR = build/unit

.PHONY: check-layout check-layout-cases equivalence picture unit ci

# Floorplan and scan targets on the placed design
check-layout:
	python3 scripts/check_layout.py $(PLACE_DIR)/mte.def

# Small layouts that the check must reject, each for the miss that it holds
define reject_layout
	mkdir -p $(CHECK_DIR)
	! python3 scripts/check_layout.py $(LAYOUT_CASES)/$(1)/mte.def $(2) > $(CHECK_DIR)/layout_$(1).txt
	grep '^FAIL  $(3)' $(CHECK_DIR)/layout_$(1).txt
endef

check-layout-cases:
	$(call reject_layout,narrow_outline,--only outline --config $(LAYOUT_CASES)/narrow_outline/config.mk,utilization)
	$(call reject_layout,lockup_after_first_stage,--only scan,chain 0 order: first stage)
	$(call reject_layout,unbalanced_chains,--only scan,chain balance)
	$(call reject_layout,far_read_flop,--only reads,read flops of)

# The last netlist of the placement flow against the RTL
equivalence:
	$(run_equivalence)

picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DIR)/mte.def LAYOUT_PNG=build/picture/mte_place.png \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/picture.tcl

unit:
	OUT=$(CURDIR)/$(UNIT_DIR)/fe UNIT_SIM=$(UNIT_SIM) sh tests/unit/fe/run.sh
	UNIT_SIM=$(UNIT_SIM) $(MAKE) -C tests/unit/fft test BUILD_DIR=$(CURDIR)/$(UNIT_DIR)/fft
	MEAS_WORK=$(CURDIR)/$(UNIT_DIR)/meas UNIT_SIM=$(UNIT_SIM) sh tests/unit/meas/run.sh
	BUILD_DIR=$(CURDIR)/build UNIT_SIM=$(UNIT_SIM) sh tests/unit/rring/run.sh
	BUILD_DIR=$(CURDIR)/$(UNIT_DIR)/sched SIMULATOR="$(UNIT_SIM_SOURCES)" sh tests/unit/sched/run.sh

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) place-timing
	$(MAKE) check-layout check-layout-cases
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/mte.def --out build/signoff-early
	$(MAKE) unit

# ---------------------------------------------------------------------------
# Own checks: scan shift, four-state reset, shift-mode IR drop, grid current
# density and clock trunks

OWN_CHECK_DIR = build/checks
SIGNOFF_IR = build/signoff/mte/ir
FINAL_TIMING = build/reports/6_final.txt

# The routed design by default; CHECK_STAGE=place takes the placed database
# and a netlist written from it, whose chains are already stitched.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
CHECK_DATABASE = $(FLOW_RESULTS)/3_place.odb
CHECK_NETLIST = $(OWN_CHECK_DIR)/place/mte.v
CHECK_SPEF =
else
CHECK_DATABASE = build/final/mte.odb
CHECK_NETLIST = build/final/mte.v
CHECK_SPEF = build/reports/6_final.spef
endif
SCAN_CHAINS = $(FLOW_REPORTS)/scan_chains.txt
SHIFT_ACTIVITY = $(OWN_CHECK_DIR)/scan/shift.saif

.PHONY: own-checks own-check-cases scan-test xcheck ir-shift current-density clock-trunks

# make -k own-checks runs every check even where one fails
own-checks: scan-test xcheck ir-shift current-density clock-trunks

# A check's report is kept under $(2) and shown; the check's exit decides
define own_check
	mkdir -p $(dir $(2))
	$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

$(OWN_CHECK_DIR)/place/mte.v: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(call run_layout_script,scripts/write_netlist.tcl)

# Shift through the four chains; the run's switching activity feeds ir-shift
scan-test: $(SHIFT_ACTIVITY)

# The activity file is removed when the check fails, so that make runs it again.
$(SHIFT_ACTIVITY): $(CHECK_NETLIST) $(SCAN_CHAINS) scripts/scan_shift_test.py tests/scan/scan_tb.sv tests/scan/scan_cells.v
	rm -f $@
	mkdir -p $(@D)
	python3 scripts/scan_shift_test.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(OWN_CHECK_DIR)/scan --activity $@ > $(@D)/report.txt; status=$$?; \
		cat $(@D)/report.txt; [ $$status -eq 0 ] || rm -f $@; exit $$status

# No control output unknown after each reset, in RTL and in the synthesized netlist
xcheck: $(SYNTH_DIR)/mte.v
	python3 scripts/xcheck.py --simulate tools/xcheck.sh --kind rtl --work $(OWN_CHECK_DIR)/xcheck
	python3 scripts/xcheck.py --simulate tools/xcheck.sh --kind netlist --netlist $(SYNTH_DIR)/mte.v \
		--work $(OWN_CHECK_DIR)/xcheck

# Static drop of both rails at shift activity, fed at the TopMetal2 supply pins
ir-shift: $(SHIFT_ACTIVITY)
	rm -rf $(OWN_CHECK_DIR)/ir
	mkdir -p $(OWN_CHECK_DIR)/ir
	DATABASE=$(CHECK_DATABASE) SPEF=$(CHECK_SPEF) ACTIVITY=$(SHIFT_ACTIVITY) IR_DIR=$(OWN_CHECK_DIR)/ir \
		$(call run_layout_script,scripts/ir_shift.tcl) > $(OWN_CHECK_DIR)/ir/ir_shift.log 2>&1 \
		|| { tail -20 $(OWN_CHECK_DIR)/ir/ir_shift.log; exit 1; }
	$(call own_check,python3 scripts/ir_drop.py --label "ir shift" \
		--power VDD $(OWN_CHECK_DIR)/ir/VDD.voltage.csv --ground VSS $(OWN_CHECK_DIR)/ir/VSS.voltage.csv \
		--annotation $(OWN_CHECK_DIR)/ir/annotation.txt --activity $(SHIFT_ACTIVITY),$(OWN_CHECK_DIR)/ir/report.txt)

# Grid currents of sign-off's functional run and of the shift run against
# half the technology LEF's limits
current-density: ir-shift $(GRADE_DIR)/current_limits.csv
	rm -rf $(OWN_CHECK_DIR)/current
	mkdir -p $(OWN_CHECK_DIR)/current
	DATABASE=$(CHECK_DATABASE) GRID_SHAPES=$(OWN_CHECK_DIR)/current/grid_shapes.csv \
		$(call run_layout_script,scripts/grid_shapes.tcl) > $(OWN_CHECK_DIR)/current/grid_shapes.log 2>&1 \
		|| { tail -20 $(OWN_CHECK_DIR)/current/grid_shapes.log; exit 1; }
	$(call own_check,python3 scripts/current_density.py --limits $(GRADE_DIR)/current_limits.csv \
		--shapes $(OWN_CHECK_DIR)/current/grid_shapes.csv \
		--current func:VDD $(SIGNOFF_IR)/VDD.current.csv --current func:VSS $(SIGNOFF_IR)/VSS.current.csv \
		--current shift:VDD $(OWN_CHECK_DIR)/ir/VDD.current.csv \
		--current shift:VSS $(OWN_CHECK_DIR)/ir/VSS.current.csv,$(OWN_CHECK_DIR)/current/report.txt)

# Layers and widths of every trunk net, and both clocks' insertion delays
clock-trunks: $(GRADE_DIR)/clock_ndr.tcl
	$(call own_check,python3 scripts/clock_trunks.py --def build/final/mte.def --rule $(GRADE_DIR)/clock_ndr.tcl \
		--timing $(FINAL_TIMING) --out $(OWN_CHECK_DIR)/clock/trunk_nets.txt,$(OWN_CHECK_DIR)/clock/report.txt)

# Each check on small bad inputs, which it must reject for the stated reason
SCAN_CASES = tests/cases/scan_shift
XCHECK_CASES = tests/cases/xcheck
comma := ,

define reject
	mkdir -p $(OWN_CHECK_DIR)/cases
	! $(2) > $(OWN_CHECK_DIR)/cases/$(1).txt
	grep -q '$(3)' $(OWN_CHECK_DIR)/cases/$(1).txt
endef

own-check-cases: $(GRADE_DIR)/current_limits.csv $(GRADE_DIR)/clock_ndr.tcl
	python3 scripts/scan_shift_test.py --netlist $(SCAN_CASES)/mte.v --chains $(SCAN_CASES)/chains.txt \
		--work $(OWN_CHECK_DIR)/cases/scan_good
	$(call reject,scan_swapped_order,python3 scripts/scan_shift_test.py --netlist $(SCAN_CASES)/mte.v \
		--chains $(SCAN_CASES)/swapped_order.txt --work $(OWN_CHECK_DIR)/cases/scan,does not follow the chain order)
	$(call reject,scan_broken_chain,python3 scripts/scan_shift_test.py --netlist $(SCAN_CASES)/broken_chain.v \
		--chains $(SCAN_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/scan,3 in the chain order$(comma) 2 measured)
	$(call reject,scan_gate_closed,python3 scripts/scan_shift_test.py --netlist $(SCAN_CASES)/gate_closed.v \
		--chains $(SCAN_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/scan,chain 1 length: 3 in the chain order$(comma) -1 measured)
	$(call reject,scan_unbalanced,python3 scripts/scan_shift_test.py --netlist $(SCAN_CASES)/unbalanced.v \
		--chains $(SCAN_CASES)/unbalanced.txt --work $(OWN_CHECK_DIR)/cases/scan,spread 25.00%)
	$(call reject,scan_unreadable,python3 scripts/scan_shift_test.py --netlist $(SCAN_CASES)/mte.v \
		--chains $(SCAN_CASES)/unreadable.txt --work $(OWN_CHECK_DIR)/cases/scan,unreadable line)
	$(call reject,scan_no_netlist,python3 scripts/scan_shift_test.py --netlist $(SCAN_CASES)/none.v \
		--chains $(SCAN_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/scan,cannot read the netlist)
	$(call reject,xcheck_report_valid,python3 scripts/xcheck.py --simulate tools/xcheck.sh \
		--rtl $(XCHECK_CASES)/report_valid_no_reset.sv --work $(OWN_CHECK_DIR)/cases/xcheck,dsp_report_valid is unknown)
	$(call reject,xcheck_shm,python3 scripts/xcheck.py --simulate tools/xcheck.sh \
		--rtl $(XCHECK_CASES)/shm_three_stages.sv --work $(OWN_CHECK_DIR)/cases/xcheck,shm_out_valid is unknown)
	$(call reject,xcheck_no_netlist,python3 scripts/xcheck.py --simulate tools/xcheck.sh --kind netlist \
		--netlist $(XCHECK_CASES)/none.v --work $(OWN_CHECK_DIR)/cases/xcheck,missing)
	$(call reject,ir_drop,python3 scripts/ir_drop.py --power VDD tests/cases/ir_drop/VDD.voltage.csv \
		--ground VSS tests/cases/ir_drop/VSS.voltage.csv,VDD worst drop 42.00 mV.* over)
	$(call reject,current_rail,python3 scripts/current_density.py --limits $(GRADE_DIR)/current_limits.csv \
		--shapes tests/cases/current_density/grid_shapes.csv \
		--current func:VDD tests/cases/current_density/rail_over.csv,1 pieces over the limit)
	$(call reject,current_unknown_wire,python3 scripts/current_density.py --limits $(GRADE_DIR)/current_limits.csv \
		--shapes tests/cases/current_density/grid_shapes.csv \
		--current func:VDD tests/cases/current_density/unknown_wire.csv,could not be judged)
	$(call reject,current_other_header,python3 scripts/current_density.py --limits $(GRADE_DIR)/current_limits.csv \
		--shapes tests/cases/current_density/grid_shapes.csv \
		--current func:VDD tests/cases/current_density/other_header.csv,unexpected header)
	$(call reject,clock_trunks,python3 scripts/clock_trunks.py --def tests/cases/clock_trunks/mte.def \
		--rule $(GRADE_DIR)/clock_ndr.tcl,2 trunk nets break)

# ---------------------------------------------------------------------------
# Sign-off from a clean build

# The layout flow does not see changes to its own scripts, so every earlier
# result is removed first. The own checks run even when sign-off fails, and
# either failing fails the target.
.PHONY: signoff

signoff:
	rm -rf $(SYNTH_DIR) $(GRADE_DIR) $(FLOW_DIR) $(PLACE_DIR) $(FINAL_DIR) $(STAGE_REPORTS) $(OWN_CHECK_DIR) build/signoff/mte
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
