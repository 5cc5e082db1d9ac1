# Sketch engine build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP = sketch_engine
BUILD = build
NETLIST = $(BUILD)/synth/$(TOP).v
SIGNOFF_CONFIG = signoff/$(TOP).toml

# Core clock period
# The head is the 1.2 GHz grade. The release 1.1 targets set 1000, and their
# inner make calls take it from the environment.
CORE_PERIOD_PS ?= 833
export CORE_PERIOD_PS

# Longest wire between clock tree cells, in um, where an outline needs one
CTS_BUFFER_DISTANCE ?=
export CTS_BUFFER_DISTANCE

# Registers whose wide fan-out gets a planned tree at placement, and whether the
# limit repairs also see the nets behind the constant test pins
PLANNED_FANOUT ?=
REPAIR_CONSTANT_NETS ?= 1
export PLANNED_FANOUT REPAIR_CONSTANT_NETS

# Seed of the global placement
# Other seeds give small legal changes of the placement, to judge a change over
# several placements of one netlist.
PLACE_SEED ?= 1
export PLACE_SEED

# Row count and design description
# The head has six rows and defines nothing. A derivative sets ROWS and its own
# description, and the RTL then takes its row count from SKETCH_ROWS.
ROWS ?= 6
DESIGN ?= design.json
RTL_DEFINES = $(if $(filter-out 6,$(ROWS)),SKETCH_ROWS=$(ROWS))
export ROWS DESIGN RTL_DEFINES

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.tcl constraints/grade.tcl
FLOW_COMMON = flow/libraries.tcl flow/checks.tcl

.PHONY: synth floorplan place equivalence bench early units saturation saturation-gates ci signoff clean FORCE
.DELETE_ON_ERROR:

# Hash stamps
# A stage reruns when the content of its inputs or the tool version changes, not their dates.
# The stamp is rewritten only when the hash differs, so that make sees it as new only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; echo "period $(CORE_PERIOD_PS)"; echo "rows $(ROWS) $(RTL_DEFINES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(DESIGN) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(NETLIST): $(BUILD)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN) lists no RTL files"; exit 1; }
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/rtl.f
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) -files $(BUILD)/synth/rtl.f -out $@ -stages $(BUILD)/synth/stages 2>&1 | tee $(BUILD)/synth/synth.log

# Cells by unit
# A synthesis with every module kept, which only counts the cells. The layout takes the
# flat netlist. The folder is named by row count and period, whatever BUILD is.
UNIT_CELLS = build/unit_cells/$(ROWS)-$(CORE_PERIOD_PS)

.PHONY: unit-cells

unit-cells:
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN) lists no RTL files"; exit 1; }
	mkdir -p $(UNIT_CELLS)
	rm -f $(UNIT_CELLS)/instance_cells.tsv $(UNIT_CELLS)/unit_cells.txt
	printf '%s\n' $(RTL_FILES) > $(UNIT_CELLS)/rtl.f
	$(SYNTHESIZE_UNITS) -files $(UNIT_CELLS)/rtl.f -out $(UNIT_CELLS)/$(TOP).v 2>&1 | tee $(UNIT_CELLS)/synth.log
	python3 scripts/unit_cells.py --rows $(ROWS) $(UNIT_CELLS)/instance_cells.tsv | tee $(UNIT_CELLS)/unit_cells.txt

# Floorplan and placement
FLOW_RESULTS = $(BUILD)/flow
export RESULTS_DIR = $(FLOW_RESULTS)
export SYNTH_NETLIST_FILES = $(NETLIST)
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
# The floorplan check takes the outline of the row count from the specification
FLOORPLAN_CHECK = --rows $(ROWS)
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

floorplan: $(BUILD)/floorplan/done

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/floorplan.py $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs.sha
	$(LAYOUT) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl
	cp $< $@

place: $(BUILD)/place/done

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/done FORCE
	$(call stamp,$(BUILD)/floorplan/done $(CONSTRAINTS) flow/scan_swap.tcl flow/place.tcl flow/planned_trees.tcl flow/modes.tcl flow/spares.tcl $(FLOW_COMMON),$(LAYOUT_VERSION) $(PLANNED_FANOUT) $(REPAIR_CONSTANT_NETS) seed $(PLACE_SEED))

$(BUILD)/place/done: $(BUILD)/place/inputs.sha
	$(LAYOUT) -log $(BUILD)/place/scan_swap.log flow/scan_swap.tcl
	$(LAYOUT) -log $(BUILD)/place/place.log flow/place.tcl
	@if grep -E 'STA-036[67]|not found' $(BUILD)/place/place.log; then echo "place: a constraint matches nothing"; exit 1; fi
	python3 scripts/utilization.py $(PLACED_DEF) | tee $(BUILD)/place/utilization.log
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK) --floorplan $(FLOW_RESULTS)/1_floorplan.def --placed $(PLACED_DEF) | tee $(BUILD)/place/check_floorplan.log
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(FLOW_RESULTS)/place.png $(OPENROAD) flow/image.tcl > $(BUILD)/place/image.log 2>&1
	cp $< $@

$(PLACED_DEF) $(PLACED_NETLIST): $(BUILD)/place/done

# Failing setup endpoints of a stage by path class
# ENDPOINT_STAGE names the database (place, cts or final); final is timed on the
# router's extraction, the others on estimated wires.
ENDPOINT_STAGE = place
ENDPOINT_LIMIT = 0
endpoint_db = $(FLOW_RESULTS)/$(if $(filter place,$(1)),3_place,$(if $(filter cts,$(1)),4_cts,6_final)).odb

.PHONY: endpoints

endpoints:
	ENDPOINT_DB=$(call endpoint_db,$(ENDPOINT_STAGE)) ENDPOINT_TABLE=$(BUILD)/$(ENDPOINT_STAGE)/endpoints.tsv \
		ENDPOINT_LIMIT=$(ENDPOINT_LIMIT) $(if $(filter place,$(ENDPOINT_STAGE)),,ENDPOINT_CLOCK_TREE=1) \
		$(if $(filter final,$(ENDPOINT_STAGE)),ENDPOINT_SPEF=$(FINAL_SPEF)) \
		$(LAYOUT) -log $(BUILD)/$(ENDPOINT_STAGE)/endpoints.log scripts/endpoint_slack.tcl
	python3 scripts/endpoint_classes.py $(BUILD)/$(ENDPOINT_STAGE)/endpoints.tsv | tee $(BUILD)/$(ENDPOINT_STAGE)/endpoint_classes.txt

# Repair cells by cause on the routed layout
# Each repair cell is traced to the driver that its buffering starts from, and
# timed there on the router's extraction in the functional mode.
.PHONY: causes

causes:
	CAUSE_DB=$(FLOW_RESULTS)/5_route.odb CAUSE_SPEF=$(FLOW_RESULTS)/5_route.spef CAUSE_TABLE=$(BUILD)/route/repair_causes.tsv \
		$(LAYOUT) -log $(BUILD)/route/repair_causes.log scripts/repair_causes.tcl
	python3 scripts/repair_classes.py $(BUILD)/route/repair_causes.tsv | tee $(BUILD)/route/repair_classes.txt

# Equivalence of the last netlist with the RTL
EQUIVALENCE_NETLIST ?= $(NETLIST)

equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence/inputs.sha: $(NETLIST) $(EQUIVALENCE_NETLIST) FORCE
	$(call stamp,$(RTL_FILES) $(EQUIVALENCE_NETLIST) $(BUILD)/synth/liberty.txt $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_VERSION))

$(BUILD)/equivalence/pass: $(BUILD)/equivalence/inputs.sha
	$(EQUIVALENCE) $(BUILD)/synth/rtl.f $(EQUIVALENCE_NETLIST) $(BUILD)/synth/stages $(BUILD)/synth/liberty.txt $(BUILD)/equivalence
	cp $< $@

# Sign-off
SIGNOFF_CORES = 4

bench:
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

EARLY_INPUT ?= $(NETLIST)

early: $(EARLY_INPUT)
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# Unit benches
units:
	sh tests/units/run.sh

# Counter saturation through the ports
# Three epochs of 2,200,000 cycles take under 10 s at RTL, so it runs in CI.
# The same run on a netlist takes about 10 minutes and is left out of CI.
SATURATION_NETLIST = $(FLOW_RESULTS)/6_final.v

# Start state of the netlist run (x, ones or random:SEED)
# Each netlist and start has its own folder, so that runs can go side by side.
SATURATION_START = x
SATURATION_GATES_OUT = $(BUILD)/saturation_gates/$(basename $(notdir $(SATURATION_NETLIST)))-$(subst :,,$(SATURATION_START))

saturation:
	$(SATURATION) $(BUILD)/saturation

saturation-gates:
	SATURATION_START='$(SATURATION_START)' $(SATURATION_GATES) $(SATURATION_GATES_OUT) $(SATURATION_NETLIST)

# CI runs the own benches, then the checks of the head and of the eight-row derivative
# side by side: each configuration's bench with coverage and mutants, its counter
# saturation, and the proof and early sign-off of its placed design. Each side runs its
# tools on CI_THREADS threads, so that the two together stay within the machine's cores.
CI_THREADS = 4

.PHONY: ci-checks ci-checks-r8

ci: units
	$(MAKE) -j2 --output-sync=line ci-checks ci-checks-r8 SYNTH_THREADS=$(CI_THREADS) SIGNOFF_CORES=$(CI_THREADS)

ci-checks:
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) saturation
	$(MAKE) place
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early EARLY_INPUT=$(PLACED_DEF)

ci-checks-r8:
	$(MAKE) ci-checks $(R8_SETTINGS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equivalence $(BUILD)/signoff

FORCE:

# Clock tree, routing and final layout
include tools/layout.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LATE_FLOW = flow/corners.tcl flow/clock_nets.tcl flow/reports.tcl flow/modes.tcl
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_PNG = $(FLOW_RESULTS)/final.png
OPENROAD = openroad -no_init -no_splash -exit
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x64.lef)
GDS_CELLS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

.PHONY: cts route eco final layout-checks

cts: $(BUILD)/cts/done

$(BUILD)/cts/inputs.sha: $(BUILD)/place/done FORCE
	$(call stamp,$(BUILD)/place/done $(CONSTRAINTS) flow/scan_stitch.tcl flow/cts.tcl flow/planned_trees.tcl scripts/buffer_report.py $(LATE_FLOW) $(CLOCK_TRUNK_HOOK),$(LAYOUT_VERSION) $(CTS_BUFFER_DISTANCE) $(REPAIR_CONSTANT_NETS))

$(BUILD)/cts/done: $(BUILD)/cts/inputs.sha
	CLOCK_TRUNK_HOOK=$(CLOCK_TRUNK_HOOK) NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT) -log $(BUILD)/cts/cts.log flow/cts.tcl
	python3 scripts/buffer_report.py --def scan=$(FLOW_RESULTS)/2_scan.def --def place=$(PLACED_DEF) \
		--def cts=$(FLOW_RESULTS)/4_cts.def --log $(BUILD)/place/place.log --log $(BUILD)/cts/cts.log \
		| tee $(BUILD)/cts/buffer_report.log
	cp $< $@

route: $(BUILD)/route/done

$(BUILD)/route/inputs.sha: $(BUILD)/cts/done FORCE
	$(call stamp,$(BUILD)/cts/done $(CONSTRAINTS) flow/route.tcl $(LATE_FLOW) $(CLOCK_TRUNK_HOOK) $(ROUTED_REPAIR_HOOK),$(LAYOUT_VERSION) $(ROUTE_SETUP_OPTIONS) $(REPAIR_CONSTANT_NETS))

$(BUILD)/route/done: $(BUILD)/route/inputs.sha
	CLOCK_TRUNK_HOOK=$(CLOCK_TRUNK_HOOK) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) ROUTE_SETUP_OPTIONS='$(ROUTE_SETUP_OPTIONS)' \
		NUM_CORES=$(ROUTE_THREADS) $(ROUTE_LAYOUT) -log $(BUILD)/route/route.log flow/route.tcl
	cp $< $@

# Engineering changes on the routed design
# Each configuration has its own change list, whose lines name cells of its
# routed layout. ECO_CHANGES names another list for one run.
ECO_CHANGES = flow/eco_changes.txt

eco: $(BUILD)/eco/done

# Search swaps for the hold windows left after routing
# Run on a routed build. The routed design is extracted as sign-off extracts
# it, and the swaps that the search keeps are written as ECO lines to
# $(BUILD)/eco_search/changes.txt, for the change list.
.PHONY: hold-eco

hold-eco: $(BUILD)/route/done
	mkdir -p $(BUILD)/eco_search
	VIEW_DEF=$(FLOW_RESULTS)/5_route.def VIEW_SPEF=$(BUILD)/eco_search/route.spef VIEW_DIR=$(BUILD)/eco_search \
		$(OPENROAD) -threads $(LAYOUT_THREADS) flow/parasitics.tcl > $(BUILD)/eco_search/parasitics.log 2>&1 \
		|| { tail -5 $(BUILD)/eco_search/parasitics.log; exit 1; }
	ECO_SEARCH_DB=$(FLOW_RESULTS)/5_route.odb ECO_SEARCH_SPEF=$(BUILD)/eco_search/route.spef \
		ECO_SEARCH_OUT=$(BUILD)/eco_search/changes.txt \
		$(LAYOUT) -log $(BUILD)/eco_search/search.log scripts/hold_window_eco.tcl
	cat $(BUILD)/eco_search/changes.txt

$(BUILD)/eco/inputs.sha: $(BUILD)/route/done FORCE
	$(call stamp,$(BUILD)/route/done $(CONSTRAINTS) $(ECO_CHANGES) flow/eco.tcl $(LATE_FLOW) $(CLOCK_TRUNK_HOOK),$(LAYOUT_VERSION))

$(BUILD)/eco/done: $(BUILD)/eco/inputs.sha
	ECO_CHANGES=$(ECO_CHANGES) CLOCK_TRUNK_HOOK=$(CLOCK_TRUNK_HOOK) NUM_CORES=$(ROUTE_THREADS) \
		$(ROUTE_LAYOUT) -log $(BUILD)/eco/eco.log flow/eco.tcl
	cp $< $@

final: $(BUILD)/final/done

$(BUILD)/final/inputs.sha: $(BUILD)/eco/done FORCE
	$(call stamp,$(BUILD)/eco/done $(CONSTRAINTS) flow/final.tcl flow/image.tcl scripts/merge_gds.py $(LATE_FLOW),$(LAYOUT_VERSION))

$(BUILD)/final/done: $(BUILD)/final/inputs.sha
	NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT) -log $(BUILD)/final/final.log flow/final.tcl
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $(FINAL_GDS) > $(BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/final/gds.log; exit 1; }
	grep '^merge_gds:' $(BUILD)/final/gds.log
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(FINAL_PNG) $(OPENROAD) flow/image.tcl > $(BUILD)/final/image.log 2>&1
	cp $< $@

# Own layout checks
# Every check runs, and the target fails at the end if any of them failed.
CHECK_MODES = func shift
CHECK_CORNERS = SS TT FF

layout-checks: $(BUILD)/final/done
	@mkdir -p $(BUILD)/checks
	failed=0; \
	python3 scripts/check_trunk_layers.py $(FINAL_DEF) | tee $(BUILD)/checks/trunk_layers.log || failed=1; \
	python3 scripts/check_slvt.py $(FINAL_DEF) | tee $(BUILD)/checks/slvt.log || failed=1; \
	python3 scripts/utilization.py $(FINAL_DEF) | tee $(BUILD)/checks/utilization.log || failed=1; \
	python3 scripts/buffer_report.py --def cts=$(FLOW_RESULTS)/4_cts.def --def final=$(FINAL_DEF) \
		> $(BUILD)/checks/buffer_report.log || failed=1; \
	grep -E '^buffer_report: (final|hold|repair buffers)' $(BUILD)/checks/buffer_report.log || true; \
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DEF=$(FINAL_DEF) \
				CHECK_PARASITICS=$(BUILD)/signoff/$(TOP)/parasitics $(OPENROAD) scripts/check_clock_slew.tcl \
				> $(BUILD)/checks/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
			grep '^check_clock_slew:' $(BUILD)/checks/clock_slew_$${mode}_$$corner.log || true; \
			REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DEF=$(FINAL_DEF) \
				REPORT_PARASITICS=$(BUILD)/signoff/$(TOP)/parasitics $(OPENROAD) scripts/report_paths.tcl \
				> $(BUILD)/checks/paths_$${mode}_$$corner.log 2>&1 || failed=1; \
			grep '^report_paths:' $(BUILD)/checks/paths_$${mode}_$$corner.log || true; \
		done; \
	done; \
	exit $$failed

# Sign-off of the final layout, then the own checks
# The hand-off views are built first, because sign-off compares the committed
# ones with them. SIGNOFF_FLAGS takes --record or --release, never both.
SIGNOFF_FLAGS =

signoff: final
	$(MAKE) handoff || failed=1; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || failed=1; \
	$(MAKE) layout-checks || failed=1; \
	$(MAKE) xprop || failed=1; \
	$(MAKE) scan-sim || failed=1; \
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK) --floorplan $(FLOW_RESULTS)/1_floorplan.def --placed $(FINAL_DEF) --chains || failed=1; \
	exit $${failed:-0}

# Own simulations
# xprop runs the RTL from unknown state through the reset, scan-sim shifts every chain of the final netlist.
SCAN_NETLIST = $(FLOW_RESULTS)/6_final.v

.PHONY: xprop scan-sim

xprop:
	$(XPROP) $(BUILD)/xprop

scan-sim: $(SCAN_NETLIST)
	$(SCAN_SIM) $(BUILD)/scan $(SCAN_NETLIST)

# Hand-off views
# Every view is written from the final database of one run and checked. The
# target fails at the end if any check failed.
HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS = 2
VIEW_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_STAMP = $(BUILD)/final/done
VIEW_DB = $(FLOW_RESULTS)/6_final.odb
VIEW_DEF = $(FINAL_DEF)
# The views are timed on an extraction made as sign-off makes its own. The kit
# has one RC corner, so it is written once, as the SS file, and copied.
VIEW_EXTRACTION = $(HANDOFF)/spef/$(TOP)_SS.spef
VIEW_SPEF = $(VIEW_EXTRACTION)
VIEW_OPENROAD = $(OPENROAD) -threads $(HANDOFF_THREADS)
VIEW_LIBERTY = $(HANDOFF)/liberty
VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(HANDOFF) VIEW_LIBERTY=$(VIEW_LIBERTY) \
	NUM_CORES=$(HANDOFF_THREADS)
# The functional models keep their names from before the shift models
view_model = $(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner))))
VIEW_FILES = $(TOP).lef $(VIEW_MODELS) $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) grade.tcl
VIEW_SIGNOFF = $(BUILD)/signoff/$(TOP)
VIEW_COMMITTED = views/head
SIGNOFF_REPORT = $(VIEW_SIGNOFF)/report.json

.PHONY: handoff manifest views release release-1.1

handoff: $(VIEW_STAMP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/spef $(HANDOFF)/constraints
	@echo "handoff: parasitics"
	$(VIEW_ENV) VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_EXTRACTION) $(VIEW_OPENROAD) flow/parasitics.tcl > $(HANDOFF)/logs/parasitics.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/parasitics.log; exit 1; }
	grep '^parasitics:' $(HANDOFF)/logs/parasitics.log
	@echo "handoff: abstract and netlists"
	$(VIEW_ENV) $(VIEW_LAYOUT) flow/abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	grep '^abstract:' $(HANDOFF)/logs/abstract.log
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			echo "handoff: timing model of $$mode at $$corner"; \
			log=$(HANDOFF)/logs/timing_model_$${mode}_$$corner.log; \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_ENV) $(VIEW_LAYOUT) flow/timing_model.tcl > $$log 2>&1 \
				|| { tail -20 $$log; exit 1; }; \
			grep '^timing_model:' $$log; \
		done; \
	done
	for mode in $(VIEW_MODES); do \
		echo "handoff: constraints of $$mode"; \
		VIEW_MODE=$$mode $(VIEW_ENV) $(VIEW_LAYOUT) flow/constraints_view.tcl > $(HANDOFF)/logs/constraints_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/constraints_$$mode.log; exit 1; }; \
	done
	@echo "handoff: GDS, parasitics, constraints and grade script"
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	for corner in $(VIEW_CORNERS); do \
		[ $(VIEW_EXTRACTION) -ef $(HANDOFF)/spef/$(TOP)_$$corner.spef ] || cp $(VIEW_EXTRACTION) $(HANDOFF)/spef/$(TOP)_$$corner.spef; \
	done
	cp $(CONSTRAINTS) $(HANDOFF)/constraints/
	cp constraints/grade.tcl $(HANDOFF)/grade.tcl
	failed=0; \
	echo "handoff: checking the abstract"; \
	python3 scripts/check_lef.py --lef $(HANDOFF)/$(TOP).lef --def $(FINAL_DEF) \
		| tee $(HANDOFF)/logs/check_lef.log || failed=1; \
	echo "handoff: checking the netlists"; \
	python3 scripts/check_netlist.py --def $(FINAL_DEF) --netlist $(HANDOFF)/$(TOP).v \
		--physical $(HANDOFF)/$(TOP)_physical.v | tee $(HANDOFF)/logs/check_netlist.log || failed=1; \
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			echo "handoff: checking the timing model of $$mode at $$corner"; \
			view=$${mode}_$$corner; \
			model=$(HANDOFF)/$(TOP)_$$([ $$mode = func ] || echo $${mode}_)$$corner.lib; \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_TABLE=$(HANDOFF)/logs/port_timing_$$view.tsv $(VIEW_ENV) \
				$(VIEW_LAYOUT) scripts/check_liberty.tcl > $(HANDOFF)/logs/port_timing_$$view.log 2>&1 \
				|| { tail -20 $(HANDOFF)/logs/port_timing_$$view.log; failed=1; continue; }; \
			python3 scripts/check_liberty.py --mode $$mode --corner $$corner --model $$model \
				--block $(HANDOFF)/logs/port_timing_$$view.tsv | tee $(HANDOFF)/logs/check_liberty_$$view.log || failed=1; \
		done; \
	done; \
	if [ $$failed = 0 ]; then echo "checks pass"; else echo "checks FAIL"; fi > $(HANDOFF)/checks.txt; \
	$(MAKE) --no-print-directory manifest; \
	exit $$failed

# Write the hand-off manifest
# A release writes it again after sign-off, so that it names the verdict on this GDS.
# The shift models are compared with sign-off's scan port slacks where sign-off
# has judged this layout, and the target fails if a model gives more slack.
# The scan ports are first timed again with sign-off's timer, extraction and
# constraints, for the arrivals and slews at the pins.
manifest:
	@test -f $(HANDOFF)/checks.txt || { echo "manifest: $(HANDOFF) holds no checked hand-off"; exit 1; }
	echo "handoff: comparing the shift models with sign-off"
	rm -f $(HANDOFF)/logs/signoff_shift_*.log $(HANDOFF)/logs/signoff_ports_shift_*
	if [ -f $(SIGNOFF_REPORT) ]; then \
		for corner in $(VIEW_CORNERS); do \
			log=$(HANDOFF)/logs/signoff_shift_$$corner.log; \
			ports=$(HANDOFF)/logs/signoff_ports_shift_$$corner; \
			CHECK_MODE=shift CHECK_CORNER=$$corner CHECK_SIGNOFF=$(VIEW_SIGNOFF) CHECK_TABLE=$$ports.tsv $(VIEW_ENV) \
				VIEW_DEF=$(VIEW_DEF) $(VIEW_OPENROAD) scripts/signoff_ports.tcl > $$ports.log 2>&1 || tail -20 $$ports.log; \
			python3 scripts/check_liberty.py --mode shift --corner $$corner --model $(HANDOFF)/$(call view_model,shift,$$corner) \
				--signoff $(VIEW_SIGNOFF) --layout $(FINAL_DEF) --ports $$ports.tsv > $$log || true; \
			cat $$log; \
		done; \
	fi
	passed=$$(for log in $(HANDOFF)/logs/signoff_shift_*.log; do tail -1 $$log; done 2>/dev/null | grep -c ': pass$$' || true); \
	if [ ! -f $(SIGNOFF_REPORT) ]; then echo "shift models against sign-off not compared, no sign-off report"; \
	elif grep -q 'is not of' $(HANDOFF)/logs/signoff_shift_*.log; then echo "shift models against sign-off not compared, no sign-off of this layout"; \
	elif [ "$$passed" = $(words $(VIEW_CORNERS)) ]; then echo "shift models against sign-off pass"; \
	else echo "shift models against sign-off FAIL"; fi > $(HANDOFF)/signoff.txt
	cat $(HANDOFF)/signoff.txt
	{ \
		echo "commit $$(git rev-parse HEAD)"; \
		if [ -z "$$(git status --porcelain --untracked-files=no)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
		echo "run $$(realpath $(dir $(VIEW_DB))), final stage $$(cut -c1-16 $(VIEW_STAMP))"; \
		echo "layout tool $(LAYOUT_VERSION)"; \
		echo "parasitics extracted from the final DEF as sign-off extracts, one RC corner in the kit, so the three SPEF files are the same extraction"; \
		if [ -f $(SIGNOFF_REPORT) ]; then python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
			import hashlib; gds = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
			print("sign-off", r["verdict"], "on", "this GDS" if r["inputs"].get(sys.argv[2]) == gds else "another GDS")' \
			$(SIGNOFF_REPORT) $(FINAL_GDS); else echo "sign-off no report"; fi; \
		cat $(HANDOFF)/checks.txt $(HANDOFF)/signoff.txt; \
		echo "views"; \
		echo "  $(TOP).lef abstract, flow/abstract.tcl"; \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
			echo "  $(call view_model,$(mode),$(corner)) timing model, $(mode) mode at $(corner), flow/timing_model.tcl";)) \
		$(foreach mode,$(VIEW_MODES),echo "  $(TOP)_$(mode).sdc constraints, $(mode) mode, flow/constraints_view.tcl";) \
		(cd $(HANDOFF) && find . -type f ! -name manifest.txt ! -name checks.txt ! -name signoff.txt | sort | xargs sha256sum); \
	} > $(HANDOFF)/manifest.txt
	head -8 $(HANDOFF)/manifest.txt
	! grep -q 'against sign-off FAIL' $(HANDOFF)/signoff.txt

# Copy the reviewable views of a checked hand-off into the committed folder
views:
	grep -qx 'checks pass' $(HANDOFF)/manifest.txt || { echo "views: $(HANDOFF) has no passing hand-off"; exit 1; }
	grep -qx 'shift models against sign-off pass' $(HANDOFF)/manifest.txt \
		|| { echo "views: the shift models of $(HANDOFF) are not compared with sign-off, run make manifest after sign-off"; exit 1; }
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(VIEW_COMMITTED)/

# Release 2.0
# From a clean checkout and an empty build folder: the head's flow to GDS, its
# hand-off views, sign-off with the release bars, the own checks, and the
# manifest again with the verdict on this GDS. The release compares its
# figures with runs/signoff.csv, which an earlier run of the same layout
# writes (make signoff SIGNOFF_FLAGS=--record).
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release || failed=1; \
	$(MAKE) manifest || failed=1; \
	exit $${failed:-0}

# Release 1.1
# The same steps on the 1.1 folder.
release-1.1:
	$(MAKE) signoff-1.1 SIGNOFF_FLAGS=--release || failed=1; \
	$(MAKE) manifest-1.1 || failed=1; \
	exit $${failed:-0}

# Release 1.1
# A metal-only change of the 1.0 layout, built in its own folder with the
# file layout of the main flow. The base is the 1.0 layout rebuilt from its
# own commit, which must repeat the released DEF byte for byte.
BUILD_1_1 = $(BUILD)/release_1_1
BASE_COMMIT = 08d77ab
BASE_DEF_SHA256 = dade15243bfadc547278c230386eb3fde2a180dd390d3892c98506038c7a6d9a
BASE_TREE = $(BUILD_1_1)/base
RESULTS_1_1 = $(BUILD_1_1)/flow
SYNTH_1_1 = $(BUILD_1_1)/synth/$(TOP).v
CHANGES_1_1 = flow/eco_changes_1_1.txt

# Base of the change
# BASE_STAGE= BASE_RESULTS=build/flow takes the released layout of the main
# build folder in place of the rebuilt one.
BASE_STAGE = $(BUILD_1_1)/base_stage/done
BASE_RESULTS = $(BASE_TREE)/build/flow

.PHONY: base-1.0 synth-1.1 changes-1.1 eco-1.1 final-1.1 checks-1.1 handoff-1.1 layout-1.1 signoff-1.1 \
	manifest-1.1 views-1.1

# Release 1.1 is the 1.0 GHz part
base-1.0 synth-1.1 changes-1.1 eco-1.1 final-1.1 checks-1.1 handoff-1.1 layout-1.1 signoff-1.1 \
	manifest-1.1 views-1.1 release-1.1: CORE_PERIOD_PS = 1000

# The 1.1 rules are left out of a call that runs the main stages in the 1.1
# folder, as checks-1.1 and handoff-1.1 do, so that no file has two rules.
ifneq ($(abspath $(BUILD)),$(abspath $(BUILD_1_1)))

base-1.0: $(BUILD_1_1)/base_stage/done

$(BUILD_1_1)/base_stage/inputs.sha: FORCE
	@mkdir -p $(@D)
	@echo "$(BASE_COMMIT) $(BASE_DEF_SHA256) $(SYNTH_VERSION) $(LAYOUT_VERSION)" | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi

# Rebuild the 1.0 layout in its own tree
# The tree's make runs with none of this call's variables, so that its own
# thread counts and folders hold.
$(BUILD_1_1)/base_stage/done: $(BUILD_1_1)/base_stage/inputs.sha
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
		|| { echo "base-1.0: this checkout does not hold commit $(BASE_COMMIT), so the 1.0 layout cannot be rebuilt"; exit 1; }
	rm -rf $(BASE_TREE) $(BUILD_1_1)/base_build
	mkdir -p $(BASE_TREE) $(BUILD_1_1)/base_build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	ln -s $(abspath $(BUILD_1_1))/base_build $(BASE_TREE)/build
	@echo "base-1.0: make final in $(BASE_TREE), log in $(@D)/make_final.log"
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u RESULTS_DIR -u SYNTH_NETLIST_FILES \
		$(MAKE) -C $(BASE_TREE) final > $(@D)/make_final.log 2>&1 || { tail -20 $(@D)/make_final.log; exit 1; }
	echo "$(BASE_DEF_SHA256)  $(BASE_RESULTS)/6_final.def" | sha256sum -c - \
		|| { echo "base-1.0: the rebuilt DEF is not the released one"; exit 1; }
	cp $< $@

# Synthesis of the new RTL
# The frozen 1.0 RTL stays as it is: the change is a patch that is applied to a
# copy, which must equal the head's RTL, because sign-off of 1.1 simulates and
# proves the head's RTL.
RTL_PATCH_1_1 = eco/release_1_1/rtl.patch
RTL_TREE_1_1 = $(BUILD_1_1)/rtl_tree

synth-1.1:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
		|| { echo "synth-1.1: this checkout does not hold commit $(BASE_COMMIT), whose RTL the change patches"; exit 1; }
	rm -rf $(RTL_TREE_1_1)
	mkdir -p $(RTL_TREE_1_1)
	git archive $(BASE_COMMIT) rtl | tar -x -C $(RTL_TREE_1_1)
	patch -p1 -s -d $(RTL_TREE_1_1) < $(RTL_PATCH_1_1)
	diff -r $(RTL_TREE_1_1)/rtl rtl \
		|| { echo "synth-1.1: the 1.0 RTL with $(RTL_PATCH_1_1) is not the head's RTL"; exit 1; }
	$(MAKE) synth BUILD=$(BUILD_1_1) RTL_FILES="$(addprefix $(RTL_TREE_1_1)/,$(RTL_FILES))"

# Derive the change list and compare it with the committed one
# The lists are compared as the ECO stage reads them, without comments and
# blank lines, because the header records the folders of the run that wrote
# the list.
changes-1.1: $(BUILD_1_1)/changes/pass

$(BUILD_1_1)/changes/inputs.sha: synth-1.1 $(BASE_STAGE) FORCE
	$(call stamp,$(SYNTH_1_1) $(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.def scripts/eco_patch.py \
		tools/map_cone.sh tools/map_cone.tcl $(CHANGES_1_1),$(SYNTH_VERSION))

$(BUILD_1_1)/changes/pass: $(BUILD_1_1)/changes/inputs.sha
	@test -f $(CHANGES_1_1) || { echo "changes-1.1: $(CHANGES_1_1) is not committed"; exit 1; }
	rm -rf $(@D)/work
	python3 scripts/eco_patch.py --new $(SYNTH_1_1) --old $(BASE_RESULTS)/6_final.v \
		--def $(BASE_RESULTS)/6_final.def --liberty $(BUILD_1_1)/synth/liberty.txt \
		--work $(@D)/work --out $(@D)/eco_changes_1_1.txt 2>&1 | tee $(@D)/eco_patch.log
	diff -u <(sed -e 's/#.*//; s/[[:space:]]\+/ /g; s/^ //; s/ $$//; /^$$/d' $(CHANGES_1_1)) \
		<(sed -e 's/#.*//; s/[[:space:]]\+/ /g; s/^ //; s/ $$//; /^$$/d' $(@D)/eco_changes_1_1.txt) \
		|| { echo "changes-1.1: the derived list differs from $(CHANGES_1_1)"; exit 1; }
	@echo "changes-1.1: the derived list equals $(CHANGES_1_1)"
	cp $< $@

# Metal-only ECO stage on the base's final database
eco-1.1: $(BUILD_1_1)/eco/done

$(BUILD_1_1)/eco/inputs.sha: $(BASE_STAGE) FORCE
	$(call stamp,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/5_eco.spef $(CONSTRAINTS) $(CHANGES_1_1) \
		flow/eco.tcl $(LATE_FLOW) $(CLOCK_TRUNK_HOOK),$(LAYOUT_VERSION))

$(BUILD_1_1)/eco/done: $(BUILD_1_1)/eco/inputs.sha
	mkdir -p $(RESULTS_1_1)
	ECO_MODE=metal ECO_BASE_DB=$(BASE_RESULTS)/6_final.odb ECO_BASE_SPEF=$(BASE_RESULTS)/5_eco.spef \
		ECO_CHANGES=$(CHANGES_1_1) RESULTS_DIR=$(RESULTS_1_1) CLOCK_TRUNK_HOOK=$(CLOCK_TRUNK_HOOK) \
		NUM_CORES=$(ROUTE_THREADS) $(ROUTE_LAYOUT) -log $(@D)/eco.log flow/eco.tcl
	cp $< $@

# Final stage of 1.1
# The checks read the floorplan and clock tree stages as well, which 1.1
# shares with its base.
final-1.1: $(BUILD_1_1)/final/done

$(BUILD_1_1)/final/inputs.sha: $(BUILD_1_1)/eco/done FORCE
	$(call stamp,$(BUILD_1_1)/eco/done $(CONSTRAINTS) flow/final.tcl flow/image.tcl scripts/merge_gds.py $(LATE_FLOW),$(LAYOUT_VERSION))

$(BUILD_1_1)/final/done: $(BUILD_1_1)/final/inputs.sha
	ECO_MODE=metal RESULTS_DIR=$(RESULTS_1_1) NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT) -log $(@D)/final.log flow/final.tcl
	$(PYTHON_EXE) scripts/merge_gds.py --def $(RESULTS_1_1)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $(RESULTS_1_1)/6_final.gds \
		> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	grep '^merge_gds:' $(@D)/gds.log
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_1_1)/6_final.def IMAGE_PNG=$(RESULTS_1_1)/final.png \
		$(OPENROAD) flow/image.tcl > $(@D)/image.log 2>&1
	cp $(BASE_RESULTS)/1_floorplan.def $(BASE_RESULTS)/4_cts.def $(RESULTS_1_1)/
	cp $< $@

# Own layout checks and hand-off views of 1.1
# The final stage is marked old, so that the main rules do not rebuild the
# 1.1 folder from synthesis.
checks-1.1: $(BUILD_1_1)/final/done
	$(MAKE) layout-checks BUILD=$(BUILD_1_1) FLOW_RESULTS=$(RESULTS_1_1) -o $(BUILD_1_1)/final/done

handoff-1.1: $(BUILD_1_1)/final/done
	$(MAKE) handoff BUILD=$(BUILD_1_1) FLOW_RESULTS=$(RESULTS_1_1) -o $(BUILD_1_1)/final/done

layout-1.1: changes-1.1 final-1.1

# Sign-off of 1.1, then the own checks
# The same steps as the main signoff target, on the 1.1 folder. The reset
# simulation runs the head's RTL, which synth-1.1 has found equal to the
# patched 1.0 RTL.
signoff-1.1: layout-1.1
	$(MAKE) handoff-1.1 || failed=1; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) -D variant=release_1_1 $(SIGNOFF_FLAGS) \
		--out $(BUILD_1_1)/signoff/$(TOP) || failed=1; \
	$(MAKE) checks-1.1 || failed=1; \
	$(MAKE) xprop BUILD=$(BUILD_1_1) || failed=1; \
	$(MAKE) scan-sim BUILD=$(BUILD_1_1) SCAN_NETLIST=$(RESULTS_1_1)/6_final.v || failed=1; \
	python3 scripts/check_floorplan.py --floorplan $(RESULTS_1_1)/1_floorplan.def --placed $(RESULTS_1_1)/6_final.def \
		--chains --changes $(CHANGES_1_1) || failed=1; \
	exit $${failed:-0}

# Manifest and committed views of 1.1
manifest-1.1:
	$(MAKE) manifest BUILD=$(BUILD_1_1) FLOW_RESULTS=$(RESULTS_1_1)

views-1.1:
	$(MAKE) views BUILD=$(BUILD_1_1) FLOW_RESULTS=$(RESULTS_1_1) VIEW_COMMITTED=views/release_1_1

endif

# Eight-row derivative
# The head's stages, checks, views and sign-off with SKETCH_ROWS 8, in
# build/r8 at a core period of 1000 ps. Each target NAME-r8 runs NAME there.
BUILD_R8 = $(BUILD)/r8
R8_SETTINGS = ROWS=8 DESIGN=design_r8.json CORE_PERIOD_PS=1000 BUILD=$(BUILD_R8) CTS_BUFFER_DISTANCE=80 \
	SIGNOFF_CONFIG=signoff/sketch_engine_r8.toml VIEW_COMMITTED=views/r8 ECO_CHANGES=flow/eco_changes_r8.txt \
	FLOORPLAN_CHECK="--rows 8 --limits signoff/sketch_engine_r8.limits.toml"
R8_TARGETS = synth floorplan place cts route eco final endpoints causes hold-eco equivalence layout-checks \
	handoff manifest views signoff release saturation saturation-gates xprop scan-sim bench early unit-cells

.PHONY: $(addsuffix -r8,$(R8_TARGETS))

ifneq ($(abspath $(BUILD)),$(abspath $(BUILD_R8)))
$(addsuffix -r8,$(R8_TARGETS)):
	$(MAKE) $(patsubst %-r8,%,$@) $(R8_SETTINGS)
endif
