# Sketch engine build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP = sketch_engine
BUILD = build
NETLIST = $(BUILD)/synth/$(TOP).v
SIGNOFF_CONFIG = signoff/$(TOP).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.tcl constraints/grade.tcl
FLOW_COMMON = flow/libraries.tcl flow/checks.tcl

.PHONY: synth floorplan place equivalence bench early units ci signoff clean FORCE
.DELETE_ON_ERROR:

# Hash stamps
# A stage reruns when the content of its inputs or the tool version changes, not their dates.
# The stamp is rewritten only when the hash differs, so that make sees it as new only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(NETLIST): $(BUILD)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/rtl.f
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) -files $(BUILD)/synth/rtl.f -out $@ -stages $(BUILD)/synth/stages 2>&1 | tee $(BUILD)/synth/synth.log

# Floorplan and placement
FLOW_RESULTS = $(BUILD)/flow
export RESULTS_DIR = $(FLOW_RESULTS)
export SYNTH_NETLIST_FILES = $(NETLIST)
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

floorplan: $(BUILD)/floorplan/done

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/floorplan.py $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs.sha
	$(LAYOUT) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl
	cp $< $@

place: $(BUILD)/place/done

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/done FORCE
	$(call stamp,$(BUILD)/floorplan/done $(CONSTRAINTS) flow/scan_swap.tcl flow/place.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/place/done: $(BUILD)/place/inputs.sha
	$(LAYOUT) -log $(BUILD)/place/scan_swap.log flow/scan_swap.tcl
	$(LAYOUT) -log $(BUILD)/place/place.log flow/place.tcl
	@if grep -E 'STA-036[67]|not found' $(BUILD)/place/place.log; then echo "place: a constraint matches nothing"; exit 1; fi
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/1_floorplan.def --placed $(PLACED_DEF) | tee $(BUILD)/place/check_floorplan.log
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(FLOW_RESULTS)/place.png $(OPENROAD) flow/image.tcl > $(BUILD)/place/image.log 2>&1
	cp $< $@

$(PLACED_DEF) $(PLACED_NETLIST): $(BUILD)/place/done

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

# CI runs the bench with mutants, then proves and checks the placed design
ci:
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) units
	$(MAKE) place
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early EARLY_INPUT=$(PLACED_DEF)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equivalence $(BUILD)/signoff

FORCE:

# Clock tree, routing and final layout
include tools/layout.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LATE_FLOW = flow/corners.tcl flow/clock_nets.tcl flow/reports.tcl
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_PNG = $(FLOW_RESULTS)/final.png
OPENROAD = openroad -no_init -no_splash -exit
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x64.lef)
GDS_CELLS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

.PHONY: cts route final layout-checks

cts: $(BUILD)/cts/done

$(BUILD)/cts/inputs.sha: $(BUILD)/place/done FORCE
	$(call stamp,$(BUILD)/place/done $(CONSTRAINTS) flow/scan_stitch.tcl flow/cts.tcl $(LATE_FLOW) $(CLOCK_TRUNK_HOOK),$(LAYOUT_VERSION))

$(BUILD)/cts/done: $(BUILD)/cts/inputs.sha
	CLOCK_TRUNK_HOOK=$(CLOCK_TRUNK_HOOK) NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT) -log $(BUILD)/cts/cts.log flow/cts.tcl
	cp $< $@

route: $(BUILD)/route/done

$(BUILD)/route/inputs.sha: $(BUILD)/cts/done FORCE
	$(call stamp,$(BUILD)/cts/done $(CONSTRAINTS) flow/route.tcl $(LATE_FLOW) $(CLOCK_TRUNK_HOOK),$(LAYOUT_VERSION))

$(BUILD)/route/done: $(BUILD)/route/inputs.sha
	CLOCK_TRUNK_HOOK=$(CLOCK_TRUNK_HOOK) NUM_CORES=$(ROUTE_THREADS) $(ROUTE_LAYOUT) -log $(BUILD)/route/route.log flow/route.tcl
	cp $< $@

final: $(BUILD)/final/done

$(BUILD)/final/inputs.sha: $(BUILD)/route/done FORCE
	$(call stamp,$(BUILD)/route/done $(CONSTRAINTS) flow/final.tcl flow/image.tcl scripts/merge_gds.py $(LATE_FLOW),$(LAYOUT_VERSION))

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
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock_slew.tcl \
				> $(BUILD)/checks/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
			grep '^check_clock_slew:' $(BUILD)/checks/clock_slew_$${mode}_$$corner.log || true; \
		done; \
	done; \
	exit $$failed

# Sign-off of the final layout, then the own checks
signoff: final
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP) || failed=1; \
	$(MAKE) layout-checks || failed=1; \
	$(MAKE) xprop || failed=1; \
	$(MAKE) scan-sim || failed=1; \
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/1_floorplan.def --placed $(FINAL_DEF) --chains || failed=1; \
	exit $${failed:-0}

# Own simulations
# xprop runs the RTL from unknown state through the reset, scan-sim shifts every chain of the final netlist.
SCAN_NETLIST = $(FLOW_RESULTS)/6_final.v

.PHONY: xprop scan-sim

xprop:
	$(XPROP) $(BUILD)/xprop

scan-sim: $(SCAN_NETLIST)
	$(SCAN_SIM) $(BUILD)/scan $(SCAN_NETLIST)
