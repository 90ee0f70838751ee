# Muhabura-DPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
export FLOW_HOME

include tools/tools.mk
include scripts/handoff.mk
include scripts/flat_ir.mk

# Keep the build as the goal of a bare make
.DEFAULT_GOAL := all

ENGINE := build/dpe_engine
TOP := build/dpe_top

# Cells that layout steps may not add or resize to
# Scan flops may change drive and Vt, as the plain flops before the swap, but
# not to x4 or to the falling-edge SDFL.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4* DFFLQx4*

# The top's layout steps time scan_en with its shift-mode budget
TOP_LAYOUT_SDC := constraints/dpe_top.flow.sdc

# Where the top's flow finds the engine views
FLOW_SETTINGS := ENGINE_VIEWS=$(CURDIR)/build/dpe_engine

# RTL of each level, as its design description lists it
design_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null),$(sort $(wildcard rtl/*.v)))
ENGINE_RTL = $(call design_files,dpe_engine)
TOP_RTL = $(call design_files,dpe_top)

# Engine views for the top
ABSTRACT_STAGE ?= 3_place
ABSTRACT_LAYOUT = $(if $(filter 6_final,$(ABSTRACT_STAGE)),final,placed)
ABSTRACT_FLOW = $(if $(filter 6_final,$(ABSTRACT_STAGE)),final_flow,place_flow)
ENGINE_LEF = $(ENGINE)/dpe_engine.lef
ENGINE_LIB = $(wildcard $(ENGINE)/dpe_engine_slow.lib)

# Record what a stage reads
# The record is rewritten only when the content of the inputs or the settings
# change, so a stage is not redone for a file that was only touched.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Last netlist of a level's flow
last_netlist = $(or $(wildcard build/$(1)/final.v),$(wildcard build/$(1)/placed.v),build/$(1)/synth.v)

.PHONY: all synth-engine synth-top place-engine place-top abstract final-engine final-top
all: place-top

# Synthesis of the engine
synth-engine: $(ENGINE)/synth.v

$(ENGINE)/synth.inputs: FORCE
	$(call record_inputs,$(ENGINE_RTL) constraints/dpe_engine.func.sdc tools/synth.tcl,$(ENGINE_RTL))

$(ENGINE)/synth.v: $(ENGINE)/synth.inputs
	printf '%s\n' $(ENGINE_RTL) > $(ENGINE)/rtl.f
	$(call run_synthesis,dpe_engine,$(ENGINE)/rtl.f,constraints/dpe_engine.func.sdc,$@,$(ENGINE)/synth,,)

# Synthesis of the top
# The engines stay black boxes, timed by the engine views once they exist.
synth-top: $(TOP)/synth.v

$(TOP)/synth.inputs: FORCE
	$(call record_inputs,$(TOP_RTL) constraints/dpe_top.func.sdc tools/synth.tcl $(ENGINE_LIB),$(TOP_RTL) $(ENGINE_LIB))

$(TOP)/synth.v: $(TOP)/synth.inputs
	printf '%s\n' $(TOP_RTL) > $(TOP)/rtl.f
	$(call run_synthesis,dpe_top,$(TOP)/rtl.f,constraints/dpe_top.func.sdc,$@,$(TOP)/synth,dpe_engine,$(ENGINE_LIB))

# Floorplan and placement
place-engine: $(ENGINE)/placed.def

$(ENGINE)/place.inputs: $(ENGINE)/synth.v FORCE
	$(call record_inputs,$< constraints/dpe_engine.func.sdc $(wildcard flow/dpe_engine/* flow/common/*) scripts/export_layout.tcl tools/parasitics.tcl,$(FLOW_DONT_USE))

$(ENGINE)/placed.def: $(ENGINE)/place.inputs
	$(call run_placement,dpe_engine,$(ENGINE)/synth.v,constraints/dpe_engine.func.sdc)

place-top: $(TOP)/placed.def

$(TOP)/place.inputs: $(TOP)/synth.v $(ENGINE_LEF) FORCE
	$(call record_inputs,$< $(ENGINE_LEF) $(ENGINE_LIB) constraints/dpe_top.func.sdc $(TOP_LAYOUT_SDC) $(wildcard flow/dpe_top/* flow/common/*) scripts/export_layout.tcl tools/parasitics.tcl $(PLACE_TOOL_OPTIONS),$(FLOW_DONT_USE))

$(TOP)/placed.def: $(TOP)/place.inputs
	$(call run_placement,dpe_top,$(TOP)/synth.v,$(TOP_LAYOUT_SDC))

# Engine views for the top
abstract: $(ENGINE_LEF)

$(ENGINE)/views.inputs: $(ENGINE)/$(ABSTRACT_LAYOUT).def FORCE
	$(call record_inputs,$<,$(ABSTRACT_STAGE))

$(ENGINE_LEF): $(ENGINE)/views.inputs
	$(call run_abstract,dpe_engine,$(ENGINE)/synth.v,constraints/dpe_engine.func.sdc,$(ENGINE)/$(ABSTRACT_FLOW),$(ABSTRACT_STAGE),$(ENGINE))

# Routing and GDS
# Each level is routed, filled and streamed from its synthesized netlist, and
# leaves its picture in doc/. The engine also writes its views for the top
# from the routed database, and the top is built on those.
final-engine: $(ENGINE)/final.def

$(ENGINE)/final.inputs: $(ENGINE)/synth.v FORCE
	$(call record_inputs,$< constraints/dpe_engine.func.sdc $(wildcard flow/dpe_engine/* flow/common/*) scripts/export_layout.tcl tools/parasitics.tcl tools/view_parasitics.tcl scripts/extract_final.tcl scripts/boundary_insertion.tcl scripts/clock_tree_path.py,$(FLOW_DONT_USE))

$(ENGINE)/final.def: $(ENGINE)/final.inputs
	$(call run_route,dpe_engine,$(ENGINE)/synth.v,constraints/dpe_engine.func.sdc)
	$(call run_routed_stage,dpe_engine,$(ENGINE)/synth.v,constraints/dpe_engine.func.sdc,flow/dpe_engine/route_supply.tcl,route_supply)
	$(call run_finish,dpe_engine,$(ENGINE)/synth.v,constraints/dpe_engine.func.sdc)
	python3 scripts/gds_pin_metal.py $(ENGINE)/dpe_engine.gds
	$(call run_abstract,dpe_engine,$(ENGINE)/synth.v,constraints/dpe_engine.func.sdc,$(ENGINE)/final_flow,6_final,$(ENGINE))
	PICTURE_WIDTH=800 scripts/layout_picture.sh $@ doc/layout_engine.png

final-top: $(TOP)/final.def

$(TOP)/final.inputs: $(TOP)/synth.v $(ENGINE)/final.def FORCE
	$(call record_inputs,$< $(ENGINE_LEF) $(ENGINE)/dpe_engine_slow.lib $(ENGINE)/dpe_engine_fast.lib $(ENGINE)/dpe_engine.gds constraints/dpe_top.func.sdc $(TOP_LAYOUT_SDC) $(wildcard flow/dpe_top/* flow/common/*) scripts/export_layout.tcl tools/parasitics.tcl $(PLACE_TOOL_OPTIONS) scripts/extract_final.tcl,$(FLOW_DONT_USE))

# The top gets a repair of its own on the routed database, read with its
# extracted wires, before fill.
TOP_ROUTE_REPAIR = $(call run_routed_stage,dpe_top,$(TOP)/synth.v,$(TOP_LAYOUT_SDC),flow/dpe_top/route_repair.tcl,route_repair)

$(TOP)/final.def: $(TOP)/final.inputs
	$(call run_route,dpe_top,$(TOP)/synth.v,$(TOP_LAYOUT_SDC))
	$(TOP_ROUTE_REPAIR)
	$(call run_finish,dpe_top,$(TOP)/synth.v,$(TOP_LAYOUT_SDC))
	scripts/layout_picture.sh $@ doc/layout_top.png $(ENGINE_LEF)

# Repair and finish the routed top again, on the route that build/ holds
.PHONY: route-repair-top
route-repair-top:
	$(TOP_ROUTE_REPAIR)
	$(call run_finish,dpe_top,$(TOP)/synth.v,$(TOP_LAYOUT_SDC))
	scripts/layout_picture.sh $(TOP)/final.def doc/layout_top.png $(ENGINE_LEF)

# Bump feed points for the top's sign-off
# The top's floorplan writes them as well. This target renews the committed copy from the last
# top layout without running the flow again.
.PHONY: bumps
bumps:
	mkdir -p $(TOP)/bumps
	LAYOUT=$(call last_layout,dpe_top) EXTRA_LEFS=$(ENGINE_LEF) RESULTS_DIR=$(CURDIR)/$(TOP)/bumps \
		$(LAYOUT_EXE) -exit -no_splash scripts/write_bumps.tcl
	cp $(TOP)/bumps/power_sources.toml signoff/dpe_top.bumps.toml

# Checks of the placed levels
.PHONY: early early-engine early-top floorplan-engine floorplan-top slack-engine slack-top
early: early-engine early-top

early-engine: $(ENGINE)/placed.def
	signoff run signoff/dpe_engine.toml --early $< -j $(THREADS)

early-top: $(TOP)/placed.def
	signoff run signoff/dpe_top.toml --early $< -j $(THREADS)

floorplan-engine: $(ENGINE)/placed.def
	LAYOUT=$< LEVEL_CONFIG=flow/dpe_engine/config.mk $(LAYOUT_EXE) -exit -no_splash scripts/check_floorplan.tcl

floorplan-top: $(TOP)/placed.def
	LAYOUT=$< LEVEL_CONFIG=flow/dpe_top/config.mk EXTRA_LEFS=$(ENGINE_LEF) $(LAYOUT_EXE) -exit -no_splash scripts/check_floorplan.tcl

# An illegal placement, an open supply, or setup slack beyond what the plan
# allows before the clock tree (5% of the core_clk period) fails
PLACED_SETUP_ALLOWED_PS := -37
slack-engine slack-top: slack-%:
	@echo "== placed design of dpe_$*"
	@summary=$(or $(PLACED_SUMMARY),build/dpe_$*/placed_summary.txt); \
	cat $$summary; \
	grep -q '^placement ok' $$summary || { echo "placement not legal"; exit 1; }; \
	grep -q '^supply ok' $$summary || { echo "supply not connected"; exit 1; }; \
	awk -v allowed=$(PLACED_SETUP_ALLOWED_PS) '/^setup_slack_ps/ { found = 1; slack = $$2 } \
		END { if (!found) { print "no setup_slack_ps line"; exit 1 } \
		print "setup slack " slack " ps, allowed " allowed " ps before the clock tree"; exit !(slack >= allowed) }' $$summary

# Router violations, an illegal placement, an open supply or negative slack
# of a routed level fail unless signoff/pending lists the level's slack.
.PHONY: routed-engine routed-top
routed-engine routed-top: routed-%:
	@echo "== routed design of dpe_$*"
	@cat build/dpe_$*/final_summary.txt
	@grep -q '^placement ok' build/dpe_$*/final_summary.txt
	@grep -q '^supply ok' build/dpe_$*/final_summary.txt
	@report=build/dpe_$*/final_flow/reports/asap7/dpe_$*/base/5_route_drc.rpt; \
	test -f $$report; \
	echo "router violation report: $$(grep -c . $$report) lines"; \
	test ! -s $$report
	@awk '/^setup_slack_ps/ { exit !($$2 >= 0) }' build/dpe_$*/final_summary.txt || grep '^dpe_$*:slack' signoff/pending
	@awk '/^hold_slack_ps/ { exit !($$2 >= 0) }' build/dpe_$*/final_summary.txt || grep '^dpe_$*:slack' signoff/pending

# Equivalence of the last netlist with the RTL
.PHONY: equiv equiv-engine equiv-top
equiv: equiv-engine equiv-top

equiv-engine:
	$(call run_equivalence,dpe_engine,$(ENGINE)/rtl.f,$(call last_netlist,dpe_engine),$(ENGINE)/equiv,core_clk,,$(ENGINE)/synth/stages)

equiv-top:
	$(call run_equivalence,dpe_top,$(TOP)/rtl.f,$(call last_netlist,dpe_top),$(TOP)/equiv,core_clk noc_clk,dpe_engine,$(TOP)/synth/stages,core_rst_n axil_rst_n noc_rst_n,x_any,$(ENGINE_LIB))

# Four-state simulation of a bench run, as in: make sim LEVEL=dpe_engine TEST=+test=zero_motion
.PHONY: sim
LEVEL ?= dpe_top
TEST ?= +test=workload
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json 2>/dev/null)
bench_top = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(1).json 2>/dev/null)

sim:
	mkdir -p build/$(LEVEL)/sim
	printf '%s\n' $(call design_files,$(LEVEL)) $(sort $(wildcard sim/*/*.v)) $(call bench_files,$(LEVEL)) > build/$(LEVEL)/sim/files.f
	$(call run_simulation,$(call bench_top,$(LEVEL)),build/$(LEVEL)/sim/files.f,$(TEST) +period_ns=0.7407,build/$(LEVEL)/sim/sim.log)

# Benches and models
.PHONY: bench bench-engine bench-top model cases
bench: bench-engine bench-top

bench-engine:
	signoff run signoff/dpe_engine.toml --only lock,design,bench,mutants -j $(THREADS)

bench-top:
	signoff run signoff/dpe_top.toml --only lock,design,bench,mutants -j $(THREADS)

model:
	bash scripts/run_models.sh

cases:
	python3 model/make_cases.py

# Sign-off of every level, the engine first
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-a0 signoff-b0
signoff:
	@status=0; \
	$(MAKE) signoff-a0 || status=1; \
	$(MAKE) signoff-b0 || status=1; \
	exit $$status

# A0, the frozen design
signoff-a0:
	$(MAKE) final-engine
	$(MAKE) final-top
	@status=0; \
	signoff run signoff/dpe_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/dpe_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k xcheck scan-sim scan-proof check-targets flat-timing flat-ir || status=1; \
	exit $$status

# B0, the hold-and-slew ECO of the routed A0 databases
signoff-b0:
	$(MAKE) eco-engine
	$(MAKE) eco-top
	@status=0; \
	signoff run signoff/dpe_engine_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/dpe_top_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks equiv-eco data-slew flat-timing-b0 flat-ir-b0 || status=1; \
	exit $$status

# Continuous integration
# Every step runs, and the last line counts them. Any failing step fails CI.
CI_STEPS := bench-engine bench-top xcheck-engine xcheck-top reset-unit \
	synth-engine place-engine floorplan-engine slack-engine early-engine equiv-engine check-targets-engine \
	abstract synth-top place-top floorplan-top slack-top early-top equiv-top check-targets-top \
	final-engine routed-engine equiv-engine final-top routed-top equiv-top

.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "== step $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "== step $$step passed"; \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; echo "== step $$step failed"; \
		fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: clean
clean:
	rm -rf build

# Reset unit and register file through overlapping resets
# RESET_UNIT_ARGS=+define+BAD_STEP breaks the stage timing to show a failure.
RESET_UNIT_ARGS ?=
RESET_UNIT_FILES := rtl/cell_sync2.v rtl/cell_test_mux.v rtl/cell_clock_buffer.v rtl/cell_clock_mux.v \
	rtl/cell_clock_gate.v rtl/dpe_clk_rst.v rtl/dpe_regs.v tests/unit/reset_unit_tb.sv

.PHONY: reset-unit
reset-unit:
	mkdir -p build/unit/reset
	printf '%s\n' $(RESET_UNIT_FILES) $(sort $(wildcard sim/*/*.v)) > build/unit/reset/files.f
	$(call run_simulation,reset_unit_tb,build/unit/reset/files.f,$(RESET_UNIT_ARGS),build/unit/reset/sim.log)

# Control outputs known after reset, in four states from an unknown start
.PHONY: xcheck xcheck-engine xcheck-top
XCHECK_ARGS ?=
xcheck: xcheck-engine xcheck-top

xcheck-engine xcheck-top: xcheck-%:
	mkdir -p build/dpe_$*/xcheck
	printf '%s\n' $(call design_files,dpe_$*) $(sort $(wildcard sim/*/*.v)) tests/xcheck/dpe_$*_xcheck.sv > build/dpe_$*/xcheck/files.f
	$(call run_xcheck,dpe_$*_xcheck,build/dpe_$*/xcheck/files.f,$(XCHECK_ARGS),build/dpe_$*/xcheck/sim.log)

# Targets that sign-off does not measure, on the last layout of each level
# CORRUPT=noc or CORRUPT=slvt breaks the loaded copy to show a failure, and
# HOLD_LIMIT=7 holds the hold buffer share to its limit after the ECO.
.PHONY: check-targets check-targets-engine check-targets-top
last_layout = $(or $(wildcard build/$(1)/final.def),build/$(1)/placed.def)
CORRUPT ?=
target_settings = CORRUPT=$(CORRUPT) $(if $(HOLD_LIMIT),HOLD_LIMIT=$(HOLD_LIMIT))

check-targets: check-targets-engine check-targets-top

check-targets-engine:
	LAYOUT=$(call last_layout,dpe_engine) $(target_settings) $(LAYOUT_EXE) -exit -no_splash scripts/check_targets.tcl

check-targets-top:
	LAYOUT=$(call last_layout,dpe_top) ENGINE_LAYOUT=$(call last_layout,dpe_engine) EXTRA_LEFS=$(ENGINE_LEF) \
		$(target_settings) $(LAYOUT_EXE) -exit -no_splash scripts/check_targets.tcl

# Flat timing of the routed top with the six engines and their parasitics
# Each mode runs at SS and FF, and the clock trees are measured in func mode.
# Negative slack fails unless signoff/pending lists the top's slack.
# FLAT_CORRUPT=spef leaves the last engine's parasitics out to show a failure.
.PHONY: flat-timing
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
FLAT_CORRUPT ?=

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(ENGINE)/final.v $(TOP)/final.v
	@mkdir -p $(TOP)/flat
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) OUT_DIR=$(TOP)/flat/$* FLAT_CORRUPT=$(FLAT_CORRUPT) \
		TIMING_SETTINGS=$(TIMING_SETTINGS) \
		$(TIMING_EXE) -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl 2>&1 | tee $(TOP)/flat/$*.log

# Scan shift through every chain of the last netlist of each level
# At the top the engines are shift registers of their own chain lengths.
# SCAN_ARGS=--drop-flop checks against a chain file with one flop missing.
.PHONY: scan-sim scan-sim-engine scan-sim-top
SCAN_ARGS ?=

scan-sim: scan-sim-engine scan-sim-top

scan-sim-engine scan-sim-top: scan-sim-%:
	python3 scripts/scan_shift_sim.py dpe_$* --threads $(THREADS) $(SCAN_ARGS)

# Structural proof of the functional false paths on the scan inputs
# Each scan input must reach only SI pins whose SE follows scan_en, on the
# last netlist of each level. PROOF_ARGS=--tap-data checks a copy with one
# flop's D pin on scan_in[0].
.PHONY: scan-proof scan-proof-engine scan-proof-top
PROOF_ARGS ?=

scan-proof: scan-proof-engine scan-proof-top

scan-proof-engine scan-proof-top: scan-proof-%:
	python3 scripts/scan_input_loads.py dpe_$* $(PROOF_ARGS)
include eco/eco.mk
