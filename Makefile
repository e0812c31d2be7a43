# Build targets for the mte partition; run from the project root

include tools/tools.mk

NUM_CORES ?= 4

# Layout variants: the base outline, and the wide derivative (VARIANT=wide)
# in its own outline. Both are laid out from the one RTL and its synthesis in
# build/synth. Each reads its floorplan description, flow/plans/VARIANT.plan,
# and builds under a folder of its own: the base under build/, the
# derivative under build/wide/.
VARIANT ?= base
PLAN_FILE = flow/plans/$(VARIANT).plan
SYNTH_DIR = build/synth
XCHECK_DESIGN ?= design.json
ifeq ($(VARIANT),base)
BUILD_DIR = build
SIGNOFF_NAME = mte
COMMITTED_VIEWS = views
else
BUILD_DIR = build/$(VARIANT)
SIGNOFF_NAME = mte_$(VARIANT)
COMMITTED_VIEWS = views/$(VARIANT)
endif
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
GRADE_DIR = build/grade
FLOW_DIR = $(BUILD_DIR)/flow
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/mte/$(VARIANT)
FLOW_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/mte/$(VARIANT)
PLACE_DIR = $(BUILD_DIR)/place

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

# Testbench: the top testbench with the search count's patch, which must
# apply exactly. The folder is replaced, and its stamp touched, only when its
# content changes.
BENCH_SRC = build/src
BENCH_PATCH = eco/eco1-bench.patch

.PHONY: bench-source

bench-source: $(BENCH_SRC)/tb.stamp

$(BENCH_SRC)/tb.stamp: $(wildcard tb/*.sv) $(BENCH_PATCH)
	rm -rf $(BENCH_SRC)/new
	mkdir -p $(BENCH_SRC)/new
	cp -r tb $(BENCH_SRC)/new/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(BENCH_SRC)/new -i $(CURDIR)/$(BENCH_PATCH) \
		< /dev/null || { rm -rf $(BENCH_SRC)/new; exit 1; }
	if ! diff -r -q $(BENCH_SRC)/new/tb $(BENCH_SRC)/tb > /dev/null 2>&1 || [ ! -e $@ ]; then \
		rm -rf $(BENCH_SRC)/tb; mv $(BENCH_SRC)/new/tb $(BENCH_SRC)/tb; touch $@; \
	fi
	rm -rf $(BENCH_SRC)/new

# Layout through global placement
# The flow takes the netlist and constraints as its synthesis results, and
# make is told not to remake them.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PLACE_ROUTE) FLOW_VARIANT=$(VARIANT) PLAN_FILE=$(PLAN_FILE) \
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

FINAL_DIR = $(BUILD_DIR)/final
STAGE_REPORTS = $(BUILD_DIR)/reports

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

# Closure reports of a routed layout: clock tree, cell growth and worst paths
# Each reads the layout, the flow's stage databases, the synthesized netlist
# and sign-off's parasitics and timing reports, and writes plain text under
# CLOSURE_REPORTS. A layout session runs per corner and mode.
CLOSURE_FINAL ?= $(FINAL_DIR)
CLOSURE_RESULTS ?= $(FLOW_RESULTS)
CLOSURE_SYNTH ?= $(SYNTH_DIR)
CLOSURE_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
CLOSURE_REPORTS ?= $(STAGE_REPORTS)
CLOSURE_WORK = $(CLOSURE_REPORTS)/closure
CLOSURE_STAGES = 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 6_final
CLOSURE_PATHS = $(CLOSURE_SIGNOFF)/timing
# A repair margin as flow/config.mk sets it for this variant
config_value = $(eval config_value_text = $(shell sed -n 's/^export $(1) = //p' flow/config.mk | sed 's/FLOW_VARIANT/VARIANT/g'))$(config_value_text)
HOLD_MARGINS = $(call config_value,HOLD_SLACK_MARGIN) $(call config_value,ROUTED_HOLD_MARGIN)

# Sign-off times the slow corner with maximum RC and the fast one with minimum RC.
SLOW_SPEF = $(CLOSURE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FAST_SPEF = $(CLOSURE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# A layout session: $(1) script, $(2) log, $(3) variables
define closure_session
	$(3) $(call run_layout_script,$(1)) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: clock-report cell-growth paths

clock-report: $(GRADE)
	mkdir -p $(CLOSURE_WORK)
	$(call closure_session,flow/report_clock_tree.tcl,$(CLOSURE_WORK)/clock_slow.log,DATABASE=$(CLOSURE_FINAL)/mte.odb \
		SPEF=$(SLOW_SPEF) CORNER=slow MODE=func CLOCK_TABLE=$(CLOSURE_WORK)/clock_slow.tsv)
	$(call closure_session,flow/report_clock_tree.tcl,$(CLOSURE_WORK)/clock_fast.log,DATABASE=$(CLOSURE_FINAL)/mte.odb \
		SPEF=$(FAST_SPEF) CORNER=fast MODE=func CLOCK_TABLE=$(CLOSURE_WORK)/clock_fast.tsv)
	python3 scripts/clock_report.py --corner slow=$(CLOSURE_WORK)/clock_slow.tsv \
		--corner fast=$(CLOSURE_WORK)/clock_fast.tsv --out $(CLOSURE_REPORTS)/clock_tree.txt

cell-growth: $(GRADE)
	mkdir -p $(CLOSURE_WORK)
	for stage in $(CLOSURE_STAGES); do \
		$(call closure_session,flow/list_cells.tcl,$(CLOSURE_WORK)/cells_$$stage.log,\
			DATABASE=$(CLOSURE_RESULTS)/$$stage.odb CELL_LIST=$(CLOSURE_WORK)/cells_$$stage.tsv); \
	done
	for mode in func shift; do \
		$(call closure_session,flow/report_hold_cells.tcl,$(CLOSURE_WORK)/hold_$$mode.log,DATABASE=$(CLOSURE_FINAL)/mte.odb \
			SPEF=$(FAST_SPEF) CORNER=fast MODE=$$mode HOLD_TABLE=$(CLOSURE_WORK)/hold_$$mode.tsv); \
	done
	python3 scripts/cell_growth.py --synth $(CLOSURE_SYNTH)/mte.v \
		$(foreach stage,$(CLOSURE_STAGES),--stage $(stage)=$(CLOSURE_WORK)/cells_$(stage).tsv) \
		--hold func=$(CLOSURE_WORK)/hold_func.tsv --hold shift=$(CLOSURE_WORK)/hold_shift.tsv \
		$(foreach margin,$(HOLD_MARGINS),--margin $(margin)) --out $(CLOSURE_REPORTS)/cell_growth.txt

# Area by cell class of a routed layout, and what its hold cells, setup and
# electrical buffers and tie cells serve. It reads the tables that
# cell-growth writes, lists two more placement databases, and times every
# repeater at slow in func mode on sign-off's parasitics.
CLOSURE_LOGS ?= $(subst /results/,/logs/,$(CLOSURE_RESULTS))
AREA_RUN ?=
AREA_STAGES = 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_2_route 6_final
AREA_LOGS = 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route

.PHONY: area-report

area-report: $(GRADE)
	mkdir -p $(CLOSURE_WORK)
	for stage in 3_3_place_gp 3_4_place_resized; do \
		$(call closure_session,flow/list_cells.tcl,$(CLOSURE_WORK)/cells_$$stage.log,\
			DATABASE=$(CLOSURE_RESULTS)/$$stage.odb CELL_LIST=$(CLOSURE_WORK)/cells_$$stage.tsv); \
	done
	$(call closure_session,flow/report_buffer_need.tcl,$(CLOSURE_WORK)/buffer_need.log,DATABASE=$(CLOSURE_FINAL)/mte.odb \
		SPEF=$(SLOW_SPEF) CORNER=slow MODE=func BUFFER_TABLE=$(CLOSURE_WORK)/buffer_need.tsv)
	python3 scripts/cell_classes.py --final $(CLOSURE_FINAL)/mte.v --synth $(CLOSURE_SYNTH)/mte.v \
		$(foreach stage,$(AREA_STAGES),--stage $(stage)=$(CLOSURE_WORK)/cells_$(stage).tsv) \
		--hold func=$(CLOSURE_WORK)/hold_func.tsv --hold shift=$(CLOSURE_WORK)/hold_shift.tsv \
		--buffers $(CLOSURE_WORK)/buffer_need.tsv --growth $(CLOSURE_REPORTS)/cell_growth.txt \
		$(foreach log,$(AREA_LOGS),--log $(CLOSURE_LOGS)/$(log).log) \
		--setup $(CLOSURE_PATHS)/func/slow_1p08V_125C/setup.rpt $(foreach margin,$(HOLD_MARGINS),--margin $(margin)) \
		$(if $(AREA_RUN),--run $(AREA_RUN)) --buffer-list $(CLOSURE_WORK)/buffer_classes.tsv \
		--out $(CLOSURE_REPORTS)/cell_classes.txt

# Enable timing of every clock gate, setup and hold, in both modes at slow
# and fast
GATING_RUNS = func_slow func_fast shift_slow shift_fast

.PHONY: gating-report

gating-report: $(GRADE)
	mkdir -p $(CLOSURE_WORK)
	for run in $(GATING_RUNS); do \
		mode=$${run%_*}; corner=$${run#*_}; \
		spef=$$([ $$corner = slow ] && echo $(SLOW_SPEF) || echo $(FAST_SPEF)); \
		$(call closure_session,flow/report_gating.tcl,$(CLOSURE_WORK)/gating_$$run.log,DATABASE=$(CLOSURE_FINAL)/mte.odb \
			SPEF=$$spef CORNER=$$corner MODE=$$mode PATH_COUNT=3 GATING_DIR=$(CLOSURE_WORK)); \
	done
	python3 scripts/gating_report.py $(foreach run,$(GATING_RUNS),--table $(subst _, ,$(run)) \
		$(CLOSURE_WORK)/gating_$(run).tsv) > $(CLOSURE_REPORTS)/gating.txt; \
		status=$$?; cat $(CLOSURE_REPORTS)/gating.txt; exit $$status

# Power by class, unit, register group and clock gate, from sign-off's power
# table and the workload's activity. A register is quiet when its output
# changes on fewer than one cycle in 50, that is under 1% of its clock pin's
# transitions.
POWER_RUN ?= $(CLOSURE_SIGNOFF)

.PHONY: power-report

power-report:
	mkdir -p $(CLOSURE_REPORTS)
	python3 scripts/power_breakdown.py --instances $(CLOSURE_SIGNOFF)/power/instances.tsv \
		--activity $(CLOSURE_SIGNOFF)/activity/activity.tcl --netlist $(CLOSURE_FINAL)/mte.v \
		--def $(CLOSURE_FINAL)/mte.def --clock clk_core=8.6806 --clock clk_ring=26.0417 --quiet-share 0.02 \
		--run $(POWER_RUN) --out $(CLOSURE_REPORTS)/power.txt

# Setup and hold come from sign-off's own reports. Those keep five paths a
# group, which leaves out most crossings, so these are timed here.
paths: $(GRADE)
	mkdir -p $(CLOSURE_WORK)
	$(call closure_session,flow/report_crossings.tcl,$(CLOSURE_WORK)/crossings.log,DATABASE=$(CLOSURE_FINAL)/mte.odb \
		SPEF=$(SLOW_SPEF) CORNER=slow MODE=func PATH_COUNT=5 CROSSING_DIR=$(CLOSURE_WORK))
	$(call closure_session,flow/report_crossings.tcl,$(CLOSURE_WORK)/crossings_shift.log,DATABASE=$(CLOSURE_FINAL)/mte.odb \
		SPEF=$(FAST_SPEF) CORNER=fast MODE=shift PATH_DELAY=min PATH_COUNT=5 CROSSING_DIR=$(CLOSURE_WORK))
	python3 scripts/worst_paths.py \
		--section "Setup, func, slow" 5 $(CLOSURE_PATHS)/func/slow_1p08V_125C/setup.rpt \
		--section "Hold, func, fast" 5 $(CLOSURE_PATHS)/func/fast_1p32V_m40C/hold.rpt \
		--section "Hold, shift, fast" 5 $(CLOSURE_PATHS)/shift/fast_1p32V_m40C/hold.rpt \
		--section "Crossings from clk_ring to clk_core, max delay, func, slow" 3 $(CLOSURE_WORK)/clk_ring_to_clk_core.rpt \
		--section "Crossings from clk_core to clk_ring, max delay, func, slow" 3 $(CLOSURE_WORK)/clk_core_to_clk_ring.rpt \
		--section "Hold from clk_ring to clk_core, shift, fast" 3 $(CLOSURE_WORK)/clk_ring_to_clk_core_min.rpt \
		--section "Hold from clk_core to clk_ring, shift, fast" 3 $(CLOSURE_WORK)/clk_core_to_clk_ring_min.rpt \
		--out $(CLOSURE_REPORTS)/worst_paths.txt

# ---------------------------------------------------------------------------
# Hand-off views for the chip top, taken from the final views that make final
# writes

VIEWS_DIR = $(BUILD_DIR)/views
VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = slow typ fast
SHIFT_CORNERS = slow fast

# The top reads the text views from views/, where they are committed. GDS,
# netlist and SPEF stay in the build, listed with their sizes and hashes in
# the manifest. The scan definition is made with the scan checks.
SCAN_VIEW = $(VIEWS_DIR)/mte.scandef
TEXT_VIEWS = $(VIEWS_DIR)/mte.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mte_$(corner).lib) \
	$(foreach corner,$(SHIFT_CORNERS),$(VIEWS_DIR)/mte_shift_$(corner).lib) \
	$(VIEWS_DIR)/mte_func.sdc $(VIEWS_DIR)/mte_shift.sdc $(SCAN_VIEW)
BUILT_VIEWS = $(VIEWS_DIR)/mte.gds $(VIEWS_DIR)/mte.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mte_$(corner).spef)
VIEWS = $(TEXT_VIEWS) $(BUILT_VIEWS)

.PHONY: views views-commit model-check views-cases

views: $(VIEWS_DIR)/manifest.txt model-check
	python3 scripts/check_views.py --views $(VIEWS_DIR) --sdc constraints/func.sdc --shift-sdc constraints/shift.sdc \
		> $(VIEWS_DIR)/check.txt; \
		status=$$?; cat $(VIEWS_DIR)/check.txt; exit $$status

views-commit: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(TEXT_VIEWS) $(COMMITTED_VIEWS)/

$(VIEWS_DIR)/manifest.txt: $(VIEWS)
	{ echo "# Written by make views: bytes, sha256 and name of each view"; \
		cd $(VIEWS_DIR) && for view in $(sort $(notdir $(VIEWS))); do \
			echo "$$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1) $$view"; \
		done; } > $@

$(VIEWS_DIR)/mte.gds: $(FINAL_DIR)/mte.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mte.v: $(FINAL_DIR)/mte.v
	mkdir -p $(@D)
	cp $< $@

# Abstract and both modes' constraints
$(VIEWS_DIR)/mte.lef $(VIEWS_DIR)/mte_func.sdc $(VIEWS_DIR)/mte_shift.sdc &: $(FINAL_DIR)/mte.odb \
		$(VIEWS_DIR)/mte_slow.spef $(VIEWS_DIR)/mte_fast.spef $(CONSTRAINTS) $(GRADE) \
		flow/views.tcl flow/modes.tcl flow/via_resistance.tcl
	mkdir -p $(VIEW_LOGS)
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) \
		$(call run_layout_script,flow/views.tcl) > $(VIEW_LOGS)/views.log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/views.log; exit 1; }

# Parasitics of the three corners
# They are extracted by OpenROAD from the final DEF, the same extraction
# that sign-off times the block with. The router's own extraction gave
# 3.5% more capacitance, so the timing models written from it timed the
# ports up to 0.1 ns away from sign-off.
OPENROAD ?= openroad

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mte_$(corner).spef) &: $(FINAL_DIR)/mte.def \
		flow/views_spef.tcl flow/via_resistance.tcl
	mkdir -p $(VIEW_LOGS)
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) \
		$(OPENROAD) -no_splash -no_init -threads $(NUM_CORES) -exit flow/views_spef.tcl \
		> $(VIEW_LOGS)/views_spef.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_spef.log; exit 1; }

# Each mode's constraints without driving cells for the models, and only
# what applies at the pins for the comparison
$(VIEW_WORK)/model_%.sdc: constraints/%.sdc constraints/common.sdc scripts/model_sdc.py
	mkdir -p $(VIEW_LOGS)
	python3 scripts/model_sdc.py $< --out $@ > $(VIEW_LOGS)/model_$*_sdc.txt

$(VIEW_WORK)/boundary_%.sdc: constraints/%.sdc constraints/common.sdc scripts/model_sdc.py
	mkdir -p $(VIEW_LOGS)
	python3 scripts/model_sdc.py $< --boundary --out $@ > $(VIEW_LOGS)/boundary_$*_sdc.txt

# One timing model a session, with only that corner's libraries read
define write_model
	mkdir -p $(VIEW_LOGS)
	MODE=$(1) CORNER=$(2) LIBERTY=$@ SPEF=$(VIEWS_DIR)/mte_$(2).spef FINAL_DIR=$(FINAL_DIR) \
		MODEL_SDC=$(VIEW_WORK)/model_$(1).sdc $(call run_layout_script,flow/timing_model.tcl) \
		> $(VIEW_LOGS)/model_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_LOGS)/model_$(1)_$(2).log; exit 1; }
endef

$(VIEWS_DIR)/mte_%.lib: $(VIEWS_DIR)/mte_%.spef $(VIEW_WORK)/model_func.sdc $(FINAL_DIR)/mte.odb $(GRADE) \
		flow/timing_model.tcl
	$(call write_model,func,$*)

$(VIEWS_DIR)/mte_shift_%.lib: $(VIEWS_DIR)/mte_%.spef $(VIEW_WORK)/model_shift.sdc $(FINAL_DIR)/mte.odb $(GRADE) \
		flow/timing_model.tcl
	$(call write_model,shift,$*)

# Timing models against the block
# Both sides read the same parasitics, the views' SPEF from which the
# models were written, and the same boundary constraints, one session
# each: the block flat, and each model in a wrapper.
MODEL_CHECK_DIR = $(VIEW_WORK)/compare
MODEL_RUNS = func_slow func_fast shift_slow shift_fast
MODEL_CASES = tests/cases/timing_model

# Port timing of the block or of a model in its wrapper: side, mode,
# corner, table and the side's own inputs
define time_ports
	mkdir -p $(dir $(4))
	SIDE=$(1) MODE=$(2) CORNER=$(3) OUT=$(4) BOUNDARY_SDC=$(VIEW_WORK)/boundary_$(2).sdc $(5) \
		$(call run_layout_script,flow/model_compare.tcl) > $(basename $(4)).log 2>&1 \
		|| { tail -20 $(basename $(4)).log; exit 1; }
endef

model_liberty = $(VIEWS_DIR)/mte_$(subst func_,,$(1)).lib
model_runs = $(foreach run,$(1),--run $(subst _, ,$(run)) $(MODEL_CHECK_DIR)/block_$(run).tsv \
	$(MODEL_CHECK_DIR)/model_$(run).tsv $(call model_liberty,$(run)))

model-check: $(foreach run,$(MODEL_RUNS),$(MODEL_CHECK_DIR)/block_$(run).tsv $(MODEL_CHECK_DIR)/model_$(run).tsv)
	python3 scripts/compare_model.py $(call model_runs,$(MODEL_RUNS)) > $(MODEL_CHECK_DIR)/report.txt; \
		status=$$?; cat $(MODEL_CHECK_DIR)/report.txt; exit $$status

$(MODEL_CHECK_DIR)/block_func_%.tsv: $(FINAL_DIR)/mte.odb $(VIEWS_DIR)/mte_%.spef $(VIEW_WORK)/boundary_func.sdc \
		flow/model_compare.tcl
	$(call time_ports,block,func,$*,$@,FINAL_DIR=$(FINAL_DIR) SPEF=$(VIEWS_DIR)/mte_$*.spef)

$(MODEL_CHECK_DIR)/block_shift_%.tsv: $(FINAL_DIR)/mte.odb $(VIEWS_DIR)/mte_%.spef $(VIEW_WORK)/boundary_shift.sdc \
		flow/model_compare.tcl
	$(call time_ports,block,shift,$*,$@,FINAL_DIR=$(FINAL_DIR) SPEF=$(VIEWS_DIR)/mte_$*.spef)

$(MODEL_CHECK_DIR)/model_func_%.tsv: $(VIEWS_DIR)/mte_%.lib $(VIEWS_DIR)/mte.v $(VIEW_WORK)/boundary_func.sdc \
		flow/model_compare.tcl
	$(call time_ports,model,func,$*,$@,LIBERTY=$< NETLIST=$(VIEWS_DIR)/mte.v)

$(MODEL_CHECK_DIR)/model_shift_%.tsv: $(VIEWS_DIR)/mte_shift_%.lib $(VIEWS_DIR)/mte.v $(VIEW_WORK)/boundary_shift.sdc \
		flow/model_compare.tcl
	$(call time_ports,model,shift,$*,$@,LIBERTY=$< NETLIST=$(VIEWS_DIR)/mte.v)

# Bad views that the checks must reject, each for the reason it holds: a
# model with three arcs moved, the slow model offered as the fast one, and
# abstracts with a pin on the wrong side, a supply pin off TopMetal2 and a
# routing layer left open
VIEW_CASES = tests/cases/views
VIEW_CASE_DIR = $(VIEW_WORK)/cases

define reject_view
	mkdir -p $(VIEW_CASE_DIR)
	! $(2) > $(VIEW_CASE_DIR)/$(1).txt
	grep '$(3)' $(VIEW_CASE_DIR)/$(1).txt
endef

views-cases: model-check
	python3 $(MODEL_CASES)/skew_model.py $(MODEL_CASES)/skew.txt $(VIEWS_DIR)/mte_fast.lib \
		$(VIEW_CASE_DIR)/mte_fast_skewed.lib
	$(call time_ports,model,func,fast,$(VIEW_CASE_DIR)/model_skewed.tsv,LIBERTY=$(VIEW_CASE_DIR)/mte_fast_skewed.lib \
		NETLIST=$(VIEWS_DIR)/mte.v)
	$(call reject_view,model_skewed,python3 scripts/compare_model.py --run func fast \
		$(MODEL_CHECK_DIR)/block_func_fast.tsv $(VIEW_CASE_DIR)/model_skewed.tsv \
		$(VIEW_CASE_DIR)/mte_fast_skewed.lib,dsp_report_ready setup on clk_core: .* optimistic)
	$(call reject_view,model_slow_as_fast,python3 scripts/compare_model.py --run func fast \
		$(MODEL_CHECK_DIR)/block_func_fast.tsv $(MODEL_CHECK_DIR)/model_func_slow.tsv \
		$(VIEWS_DIR)/mte_slow.lib,dsp_report_valid clock to output min on clk_core: .* optimistic)
	python3 scripts/check_views.py --only abstract --lef $(VIEW_CASES)/good.lef --netlist $(VIEW_CASES)/mte.v
	$(call reject_view,lef_wrong_side,python3 scripts/check_views.py --only abstract \
		--lef $(VIEW_CASES)/wrong_side.lef --netlist $(VIEW_CASES)/mte.v,FAIL  abstract pin sides: rf_iq\[1\])
	$(call reject_view,lef_supply_layer,python3 scripts/check_views.py --only abstract \
		--lef $(VIEW_CASES)/supply_layer.lef --netlist $(VIEW_CASES)/mte.v,FAIL  supply pin VDD)
	$(call reject_view,lef_open_layer,python3 scripts/check_views.py --only abstract \
		--lef $(VIEW_CASES)/open_layer.lef --netlist $(VIEW_CASES)/mte.v,FAIL  obstruction over Metal3)

# ---------------------------------------------------------------------------
# Checks of the placed design, unit tests and continuous integration

LAYOUT_CASES = tests/cases/layout
CHECK_DIR = $(BUILD_DIR)/checks
UNIT_DIR = build/unit

.PHONY: check-layout check-layout-cases spare-check-case equivalence picture unit model-test bench-cases ci

# Floorplan and scan targets on the placed design
check-layout:
	python3 scripts/check_layout.py $(PLACE_DIR)/mte.def --plan $(PLAN_FILE) --cells $(SYNTH_DIR)/cells.txt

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
	! python3 scripts/check_layout.py tests/cases/layout_plan/macro_in_corridor/mte.def --plan flow/plans/wide.plan \
		--only corridor > $(CHECK_DIR)/layout_macro_in_corridor.txt
	grep '^FAIL  corridor free of macros and halos' $(CHECK_DIR)/layout_macro_in_corridor.txt

# The spare cells' reach on the placed layout, checked again with a reach
# that the grid of clusters cannot meet
spare-check-case:
	mkdir -p $(CHECK_DIR)
	! DATABASE=$(FLOW_RESULTS)/3_place.odb SPARE_REACH=20 $(call run_layout_script,flow/spares_placed.tcl) \
		> $(CHECK_DIR)/spares_reach_20.txt 2>&1
	grep 'FLW-0095.* more than 20 um from every spare cluster' $(CHECK_DIR)/spares_reach_20.txt

# The last netlist of the placement flow against the RTL
equivalence:
	$(run_equivalence)

# Pictures of the routed layout: the floorplan, a small copy of it and the
# placement by unit
PICTURE_DIR = $(BUILD_DIR)/picture

picture:
	python3 scripts/picture.py --def $(FINAL_DIR)/mte.def --spares $(FLOW_REPORTS)/spares.txt --threads $(NUM_CORES) \
		--layout $(PICTURE_DIR)/mte_layout.png --small $(PICTURE_DIR)/mte_layout_small.png \
		--units $(PICTURE_DIR)/mte_units.png --plan $(PLAN_FILE)

unit:
	OUT=$(CURDIR)/$(UNIT_DIR)/fe UNIT_SIM=$(UNIT_SIM) sh tests/unit/fe/run.sh
	UNIT_SIM=$(UNIT_SIM) $(MAKE) -C tests/unit/fft test BUILD_DIR=$(CURDIR)/$(UNIT_DIR)/fft
	MEAS_WORK=$(CURDIR)/$(UNIT_DIR)/meas UNIT_SIM=$(UNIT_SIM) sh tests/unit/meas/run.sh
	BUILD_DIR=$(CURDIR)/build UNIT_SIM=$(UNIT_SIM) sh tests/unit/rring/run.sh
	BUILD_DIR=$(CURDIR)/$(UNIT_DIR)/sched SIMULATOR="$(UNIT_SIM_SOURCES)" sh tests/unit/sched/run.sh

# The reference model's own tests, the generated cases among them
model-test:
	python3 -m unittest discover -s tests/model

# The top testbench on the generated cases beside the five of sign-off's runs
BENCH_CASES = search_loaded rsrp_neighbour search_noise rsrp_delay rsrp_shared rsrp_offset

bench-cases:
	BUILD_DIR=$(CURDIR)/build/bench-cases sh tests/bench/run_verilator.sh $(foreach case,$(BENCH_CASES),workload/$(case))

ci:
	$(MAKE) bench-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) place-timing
	$(MAKE) check-layout check-layout-cases spare-check-case
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/mte.def --out build/signoff-early
	$(MAKE) place-timing VARIANT=wide
	$(MAKE) check-layout VARIANT=wide
	signoff run signoff/mte_wide.toml --early build/wide/place/mte.def --out build/signoff-early-wide
	$(MAKE) unit
	$(MAKE) model-test
	$(MAKE) bench-cases
	$(MAKE) own-check-cases

# ---------------------------------------------------------------------------
# Own checks: scan shift, four-state reset, shift-mode IR drop, grid current
# density and clock trunks

OWN_CHECK_DIR ?= $(BUILD_DIR)/checks
SIGNOFF_IR ?= build/signoff/$(SIGNOFF_NAME)/ir
FINAL_TIMING ?= $(STAGE_REPORTS)/6_final.txt

# The routed design by default; CHECK_STAGE=place takes the placed database
# and a netlist written from it, whose chains are already stitched.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
CHECK_DATABASE = $(FLOW_RESULTS)/3_place.odb
CHECK_NETLIST = $(OWN_CHECK_DIR)/place/mte.v
CHECK_SPEF =
else
CHECK_DATABASE ?= $(FINAL_DIR)/mte.odb
CHECK_NETLIST ?= $(FINAL_DIR)/mte.v
CHECK_SPEF ?= $(STAGE_REPORTS)/6_final.spef
endif
CHECK_DEF ?= $(FINAL_DIR)/mte.def
SCAN_CHAINS = $(FLOW_REPORTS)/scan_chains.txt
SHIFT_ACTIVITY = $(OWN_CHECK_DIR)/scan/shift.saif

.PHONY: own-checks own-check-cases scan-test xcheck ir-shift current-density clock-trunks spare-reach

# make -k own-checks runs every check even where one fails. The spare reach
# is judged on the routed layout, hold cells included.
own-checks: scan-test xcheck ir-shift current-density clock-trunks spare-reach

# A check's report is kept under $(2) and shown; the check's exit decides
define own_check
	mkdir -p $(dir $(2))
	$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

$(OWN_CHECK_DIR)/place/mte.v: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(call run_layout_script,scripts/write_netlist.tcl)

# Shift through the four chains, then load, capture on one clock and unload,
# once for each clock; the shift's switching activity feeds ir-shift
SCAN_SIM = tools/scan_sim.sh
SCAN_BENCH = tests/scan/scan_tb.sv tests/scan/capture_reference_tb.sv tests/scan/reference_flops.v

scan-test: $(SHIFT_ACTIVITY)

# The activity file is removed when the check fails, so that make runs it again.
$(SHIFT_ACTIVITY): $(CHECK_NETLIST) $(SCAN_CHAINS) scripts/scan_test.py $(SCAN_BENCH) $(SCAN_SIM)
	rm -f $@
	mkdir -p $(@D)
	python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(OWN_CHECK_DIR)/scan --activity $@ > $(@D)/report.txt; status=$$?; \
		cat $(@D)/report.txt; [ $$status -eq 0 ] || rm -f $@; exit $$status

# Scan definition for the chip top's ATPG, from the final netlist and the
# stitch's chain order
.PHONY: scan-definition

scan-definition: $(VIEWS_DIR)/mte.scandef

$(VIEWS_DIR)/mte.scandef: $(FINAL_DIR)/mte.v $(SCAN_CHAINS) scripts/scan_definition.py
	mkdir -p $(@D)
	python3 scripts/scan_definition.py --netlist $(FINAL_DIR)/mte.v --chains $(SCAN_CHAINS) \
		--def $@ --list $(VIEWS_DIR)/mte_scan_chains.txt

# No control output unknown after each reset, in RTL and in the synthesized netlist
xcheck: $(SYNTH_DIR)/mte.v
	python3 scripts/xcheck.py --simulate tools/xcheck.sh --kind rtl --design $(XCHECK_DESIGN) --work $(OWN_CHECK_DIR)/xcheck
	python3 scripts/xcheck.py --simulate tools/xcheck.sh --kind netlist --design $(XCHECK_DESIGN) \
		--netlist $(SYNTH_DIR)/mte.v --work $(OWN_CHECK_DIR)/xcheck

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

# Every standard cell of the routed layout within the reach of a spare cluster
spare-reach:
	$(call own_check,DATABASE=$(CHECK_DATABASE) SPARE_REACH=100 $(call run_layout_script,flow/spares_placed.tcl) 2>&1,\
		$(OWN_CHECK_DIR)/spares/report.txt)

# Layers and widths of every trunk net, and both clocks' insertion delays
clock-trunks: $(GRADE_DIR)/clock_ndr.tcl
	$(call own_check,python3 scripts/clock_trunks.py --def $(CHECK_DEF) --rule $(GRADE_DIR)/clock_ndr.tcl \
		--timing $(FINAL_TIMING) --out $(OWN_CHECK_DIR)/clock/trunk_nets.txt,$(OWN_CHECK_DIR)/clock/report.txt)

# Each check on small bad inputs, which it must reject for the stated reason
SCAN_CASES = tests/cases/scan_shift
CAPTURE_CASES = tests/cases/scan_capture
XCHECK_CASES = tests/cases/xcheck
POWER_CASES = tests/cases/power_breakdown
comma := ,

define reject
	mkdir -p $(OWN_CHECK_DIR)/cases
	! $(2) > $(OWN_CHECK_DIR)/cases/$(1).txt 2>&1
	grep -q '$(3)' $(OWN_CHECK_DIR)/cases/$(1).txt
endef

# The capture cases shift correctly and fail only in capture: a flop whose scan
# enable is test_mode takes its chain neighbour, a clk_ring flop clocked from
# clk_core moves while clk_ring is held, and a flop outside the chains leaves
# the reference unknown.

own-check-cases: $(GRADE_DIR)/current_limits.csv $(GRADE_DIR)/clock_ndr.tcl
	python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(SCAN_CASES)/mte.v \
		--chains $(SCAN_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/scan_good
	$(call reject,scan_swapped_order,python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(SCAN_CASES)/mte.v \
		--chains $(SCAN_CASES)/swapped_order.txt --work $(OWN_CHECK_DIR)/cases/scan,does not follow the chain order)
	$(call reject,scan_broken_chain,python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(SCAN_CASES)/broken_chain.v \
		--chains $(SCAN_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/scan,3 in the chain order$(comma) 2 measured)
	$(call reject,scan_gate_closed,python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(SCAN_CASES)/gate_closed.v \
		--chains $(SCAN_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/scan,chain 1 length: 3 in the chain order$(comma) -1 measured)
	$(call reject,scan_unbalanced,python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(SCAN_CASES)/unbalanced.v \
		--chains $(SCAN_CASES)/unbalanced.txt --work $(OWN_CHECK_DIR)/cases/scan,spread 25.00%)
	$(call reject,scan_unreadable,python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(SCAN_CASES)/mte.v \
		--chains $(SCAN_CASES)/unreadable.txt --work $(OWN_CHECK_DIR)/cases/scan,unreadable line)
	$(call reject,scan_no_netlist,python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(SCAN_CASES)/none.v \
		--chains $(SCAN_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/scan,cannot read the netlist)
	python3 scripts/scan_test.py --simulate $(SCAN_SIM) --netlist $(CAPTURE_CASES)/mte.v \
		--chains $(CAPTURE_CASES)/chains.txt --work $(OWN_CHECK_DIR)/cases/capture_good
	$(call reject,capture_scan_enable,python3 scripts/scan_test.py --simulate $(SCAN_SIM) \
		--netlist $(CAPTURE_CASES)/scan_enable_on_test_mode.v --chains $(CAPTURE_CASES)/chains.txt \
		--work $(OWN_CHECK_DIR)/cases/capture,clk_core: chain 0 flop 2 .*unloaded 1$(comma) reference 0)
	$(call reject,capture_ring_flop,python3 scripts/scan_test.py --simulate $(SCAN_SIM) \
		--netlist $(CAPTURE_CASES)/ring_flop_on_core_clock.v --chains $(CAPTURE_CASES)/chains.txt \
		--work $(OWN_CHECK_DIR)/cases/capture,changed although clk_ring was held)
	$(call reject,capture_unscanned_flop,python3 scripts/scan_test.py --simulate $(SCAN_SIM) \
		--netlist $(CAPTURE_CASES)/unscanned_flop.v --chains $(CAPTURE_CASES)/chains.txt \
		--work $(OWN_CHECK_DIR)/cases/capture,clk_core: chain 0 flop 1 .*reference x)
	$(call reject,capture_no_simulator,python3 scripts/scan_test.py --simulate tools/none.sh \
		--netlist $(CAPTURE_CASES)/mte.v --chains $(CAPTURE_CASES)/chains.txt \
		--work $(OWN_CHECK_DIR)/cases/capture,cannot run tools/none.sh)
	$(call reject,scan_definition_order,python3 scripts/scan_definition.py --netlist $(SCAN_CASES)/mte.v \
		--chains $(SCAN_CASES)/swapped_order.txt --def $(OWN_CHECK_DIR)/cases/definition/mte.scandef \
		--list $(OWN_CHECK_DIR)/cases/definition/mte_scan_chains.txt,does not come from scan_in)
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
	$(call reject,clock_trunk_below_leaf,python3 scripts/clock_trunks.py \
		--def tests/cases/clock_trunks/trunk_below_leaf.def --rule $(GRADE_DIR)/clock_ndr.tcl,clknet_east .*below a leaf net)
	$(call reject,power_short_row,python3 scripts/power_breakdown.py \
		--instances $(POWER_CASES)/instances_short_row.tsv --activity $(POWER_CASES)/activity.tcl \
		--netlist $(POWER_CASES)/netlist.v --clock clk_core=8.6806 --run cases \
		--out $(OWN_CHECK_DIR)/cases/power.txt,instances_short_row.tsv:3: 5 fields where 6 are expected)
	$(call reject,power_bad_activity,python3 scripts/power_breakdown.py \
		--instances $(POWER_CASES)/instances.tsv --activity $(POWER_CASES)/activity_bad_line.tcl \
		--netlist $(POWER_CASES)/netlist.v --clock clk_core=8.6806 --run cases \
		--out $(OWN_CHECK_DIR)/cases/power.txt,activity_bad_line.tcl:6: cannot parse)

# ---------------------------------------------------------------------------
# Sign-off from a clean build

# The layout flow does not see changes to its own scripts, so every earlier
# result is removed first. Synthesis comes first, since both layouts read it,
# and then the base and the wide derivative are laid out side by side. The
# hand-off views come before sign-off, which holds the committed ones equal
# to them. The two layouts are signed off in turn, one run at a time. The own
# checks and the closure reports run even when sign-off fails, and any
# failure fails the target. The run of record takes SIGNOFF_ARGS=--record,
# and a release, which holds its figures to that record,
# SIGNOFF_ARGS=--release.
SIGNOFF_ARGS ?=
WIDE = VARIANT=wide

.PHONY: signoff signoff-layouts signoff-base signoff-wide

signoff:
	rm -rf $(SYNTH_DIR) $(GRADE_DIR) $(FLOW_DIR) $(PLACE_DIR) $(FINAL_DIR) $(STAGE_REPORTS) $(OWN_CHECK_DIR) \
		$(VIEWS_DIR) $(PICTURE_DIR) $(BENCH_SRC) build/wide build/signoff/mte build/signoff/mte_wide
	$(MAKE) grade $(SYNTH_DIR)/mte.v bench-source
	$(MAKE) -j 2 signoff-layouts
	status=0; \
	$(MAKE) place-timing check-layout || status=1; \
	$(MAKE) place-timing check-layout $(WIDE) || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) views $(WIDE) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mte_wide.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks $(WIDE) || status=1; \
	$(MAKE) -k clock-report cell-growth area-report paths gating-report power-report picture || status=1; \
	$(MAKE) -k clock-report cell-growth area-report paths gating-report power-report picture $(WIDE) || status=1; \
	exit $$status

# Each layout runs the flow on its own, one stage at a time, since the flow's
# makefile does not order its stages for parallel jobs.
signoff-layouts: signoff-base signoff-wide

signoff-base:
	$(MAKE) -j 1 final

signoff-wide:
	$(MAKE) -j 1 final $(WIDE)
