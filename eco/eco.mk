# B0 revision by ECO

ENGINE_B0 := build/dpe_engine_b0
TOP_B0 := build/dpe_top_b0

# Repair aims
# Hold is repaired to 4 ps over the 10 ps uncertainty, and slew to 10% under
# the 110 ps limit. Setup repair only wins back what the other repairs took,
# on estimated wires. One round only: on the engine a second round added
# 1,015 setup buffers and left the router with about 200 violations after 12
# minutes, and a setup aim of 20 ps changed 2,760 cells and 19,119 nets.
# The layout tool's routed repair then mends what the routed wires show, from
# four rounds on: on the A0 engine it took the slew misses of the stage's own
# count from 30 to 0. The threshold swap on the routed wires, which changes
# no footprint, aims 20 ps past zero, so that the engine's view keeps a
# margin for the top.
ECO_SETTINGS := ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=4 ECO_SETUP_MARGIN=0 ECO_ROUNDS=1 ECO_ROUTED_ROUNDS=4 ECO_MAX_MOVE=3 \
	ECO_SWAP_SETUP_MARGIN=20

# Repair options that only the layout tool knows
ECO_TOOL_OPTIONS := tools/eco_options.tcl

# Routed A0 database of a level
a0_results = build/$(1)/final_flow/results/asap7/$(1)/base
eco_results = $(2)/eco_flow/results/asap7/$(1)/base

# ECO, fill, GDS and export of a level
# The routed A0 database and its constraints are copied into the B0 work
# folder, the ECO script writes the B0 route there, and the flow's own fill,
# final report and GDS merge follow as in A0. The final parasitics are then
# extracted again with the cuts' resistance, as for A0, since the views and
# the export are timed with them.
# $(1) level, $(2) B0 folder, $(3) flow settings of the level
define run_eco
	@echo "== B0 ECO of $(1)"
	rm -rf $(2)/eco_flow
	mkdir -p $(call eco_results,$(1),$(2))
	cp $(call a0_results,$(1))/5_2_route.odb $(call eco_results,$(1),$(2))/a0_route.odb
	cp $(call a0_results,$(1))/5_1_grt.sdc $(call eco_results,$(1),$(2))/a0_route.sdc
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) $(3) $(ECO_SETTINGS) \
		ECO_FUNC_SDC=$(CURDIR)/constraints/$(1)_b0.func.sdc ECO_SHIFT_SDC=$(CURDIR)/constraints/$(1)_b0.shift.sdc \
		ECO_TOOL_OPTIONS=$(CURDIR)/$(ECO_TOOL_OPTIONS) ECO_TIMING_SETTINGS=$(CURDIR)/$(TIMING_SETTINGS) \
		run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco 2>&1 | tee $(2)/eco.log
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) $(3) \
		do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds 2>&1 | tee -a $(2)/eco.log
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) $(3) \
		run RUN_SCRIPT=$(CURDIR)/scripts/extract_final.tcl RUN_LOG_NAME_STEM=extract_final OPENROAD_EXE=$(EXTRACT_EXE) 2>&1 | tee $(2)/extract.log
	EXPORT_DIR=$(CURDIR)/$(2) EXPORT_STAGE=6_final EXPORT_NAME=final \
		$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) $(3) \
		run RUN_SCRIPT=$(CURDIR)/scripts/export_layout.tcl RUN_LOG_NAME_STEM=export_final 2>&1 | tee $(2)/export.log
	cp $(call eco_results,$(1),$(2))/6_final.gds $(2)/$(1).gds
endef

# Timing and layout views of the B0 engine
# As for A0, each corner is written in a session of its own from the final
# SDC without its driving cells and with the final extraction's parasitics,
# and each view's clock-tree path is set to the mean insertion of the
# registers on the engine's port paths, as the top's tree and the A0 views
# take it.
# $(1) level, $(2) B0 folder
define run_eco_boundary
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) \
		run RUN_SCRIPT=$(CURDIR)/scripts/boundary_insertion.tcl RUN_LOG_NAME_STEM=boundary_slow CORNERS=slow 2>&1 | tee $(2)/boundary_slow.log
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) \
		run RUN_SCRIPT=$(CURDIR)/scripts/boundary_insertion.tcl RUN_LOG_NAME_STEM=boundary_fast CORNERS=fast 2>&1 | tee $(2)/boundary_fast.log
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) \
		run RUN_SCRIPT=$(CURDIR)/scripts/boundary_insertion.tcl RUN_LOG_NAME_STEM=boundary_typical CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' 2>&1 | tee $(2)/boundary_typical.log
	for corner in slow fast typical; do \
		python3 scripts/clock_tree_path.py $(call eco_results,$(1),$(2))/$(1)_$$corner.lib core_clk \
			$(call eco_results,$(1),$(2))/boundary_insertion_$$corner.txt; \
	done
endef

# The views are timed with the timing settings (VIEW_SETTINGS): without them
# the B0 engine view of fe3c8a8 gave a minimum period of 756.2 ps, against
# 730.7 ps from the same session with them and from report_clock_min_period.
define run_eco_views
	@echo "== views of $(1) B0"
	sed -i '/^set_driving_cell/d' $(call eco_results,$(1),$(2))/6_final.sdc
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) \
		do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=slow $(VIEW_SETTINGS) 2>&1 | tee $(2)/abstract_slow.log
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) \
		do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=fast $(VIEW_SETTINGS) 2>&1 | tee $(2)/abstract_fast.log
	$(call flow_make,$(1),build/$(1)/synth.v,constraints/$(1)_b0.func.sdc,$(2)/eco_flow) \
		do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=typical $(VIEW_SETTINGS) \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' 2>&1 | tee $(2)/abstract_typical.log
	$(call run_eco_boundary,$(1),$(2))
	cp $(call eco_results,$(1),$(2))/$(1).lef $(call eco_results,$(1),$(2))/$(1)_slow.lib \
		$(call eco_results,$(1),$(2))/$(1)_fast.lib $(call eco_results,$(1),$(2))/$(1)_typical.lib $(2)/
endef

ECO_SCRIPTS := eco/eco.tcl $(ECO_TOOL_OPTIONS) $(TIMING_SETTINGS) scripts/export_layout.tcl \
	scripts/extract_final.tcl scripts/boundary_insertion.tcl scripts/clock_tree_path.py tools/view_parasitics.tcl

.PHONY: eco eco-engine eco-top
eco: eco-engine eco-top

# Engine
eco-engine: $(ENGINE_B0)/final.def

$(ENGINE_B0)/eco.inputs: $(ENGINE)/final.def FORCE
	$(call record_inputs,$(call a0_results,dpe_engine)/5_2_route.odb $(call a0_results,dpe_engine)/5_1_grt.sdc $(ECO_SCRIPTS) constraints/dpe_engine_b0.func.sdc constraints/dpe_engine_b0.shift.sdc $(wildcard flow/dpe_engine/* flow/common/*),$(ECO_SETTINGS) $(FLOW_DONT_USE))

$(ENGINE_B0)/final.def: $(ENGINE_B0)/eco.inputs
	$(call run_eco,dpe_engine,$(ENGINE_B0),ECO_KEPT_MACROS="fakeram* fakeregfile*")
	python3 scripts/gds_pin_metal.py $(ENGINE_B0)/dpe_engine.gds
	$(call run_eco_views,dpe_engine,$(ENGINE_B0))

# Top, on the B0 engine views
eco-top: $(TOP_B0)/final.def

$(TOP_B0)/eco.inputs: $(TOP)/final.def $(ENGINE_B0)/final.def FORCE
	$(call record_inputs,$(call a0_results,dpe_top)/5_2_route.odb $(call a0_results,dpe_top)/5_1_grt.sdc $(ECO_SCRIPTS) constraints/dpe_top_b0.func.sdc constraints/dpe_top_b0.shift.sdc $(wildcard flow/dpe_top/* flow/common/*) $(ENGINE_B0)/dpe_engine.lef $(ENGINE_B0)/dpe_engine_slow.lib $(ENGINE_B0)/dpe_engine_fast.lib $(ENGINE_B0)/dpe_engine.gds,$(ECO_SETTINGS) $(FLOW_DONT_USE))

$(TOP_B0)/final.def: $(TOP_B0)/eco.inputs
	$(call run_eco,dpe_top,$(TOP_B0),ENGINE_VIEWS=$(CURDIR)/$(ENGINE_B0) ECO_KEPT_MACROS=)

# Limits that sign-off does not measure
# Each level's B0 layout is compared with its A0 layout.
ECO_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: eco-checks eco-checks-engine eco-checks-top
eco-checks: eco-checks-engine eco-checks-top

eco-checks-engine eco-checks-top: eco-checks-%:
	python3 scripts/eco_changes.py build/dpe_$*/final.def build/dpe_$*_b0/final.def --lef $(ECO_LEFS)

# Slew on data nets of the B0 engine
# Sign-off's timer holds the clock trees' pins to the SDCs' -data_path limit
# of 110 ps as well. scripts/data_slew.tcl times each mode at each corner on
# sign-off's parasitics of the layout and fails on a pin over its limit that
# lies outside the clock networks. DATA_SLEW_LAYOUT=build/dpe_engine with
# DATA_SLEW_PARASITICS=build/signoff/dpe_engine/parasitics shows a failure.
.PHONY: data-slew
DATA_SLEW_LAYOUT ?= build/dpe_engine_b0
DATA_SLEW_PARASITICS ?= build/signoff/dpe_engine_b0/parasitics
DATA_SLEW_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
data_slew_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,$(wildcard $(DATA_SLEW_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28,$(DATA_SLEW_NLDM)/$(macro).lib)

data-slew:
	@mkdir -p $(DATA_SLEW_LAYOUT)/data_slew
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
		DATA_SLEW_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ECO_LEFS) $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)" \
		DATA_SLEW_LIBS="$$(case $$corner in SS) echo '$(call data_slew_libs,SS)';; TT) echo '$(call data_slew_libs,TT)';; FF) echo '$(call data_slew_libs,FF)';; esac)" \
		DATA_SLEW_DEF=$(DATA_SLEW_LAYOUT)/final.def DATA_SLEW_SPEF=$(DATA_SLEW_PARASITICS)/$$corner.spef \
		DATA_SLEW_SDC=constraints/dpe_engine_b0.$$mode.sdc DATA_SLEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		DATA_SLEW_REPORT=$(DATA_SLEW_LAYOUT)/data_slew/$$mode.$$corner.txt \
		openroad -no_splash -no_init -threads 1 -exit scripts/data_slew.tcl > $(DATA_SLEW_LAYOUT)/data_slew/$$mode.$$corner.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in func shift; do for corner in SS TT FF; do \
		echo "$$mode $$corner: $$(grep -h 'data slew' $(DATA_SLEW_LAYOUT)/data_slew/$$mode.$$corner.log | tr '\n' ' ')"; \
		grep -q '^PASS data slew' $(DATA_SLEW_LAYOUT)/data_slew/$$mode.$$corner.log || status=1; \
	done; done; \
	exit $$status

# Flat timing of the B0 top with its six B0 engines
# The runs and their bounds are those of A0, on the B0 layouts and SDCs.
.PHONY: flat-timing-b0
flat-timing-b0: $(addprefix flat-timing-b0-,$(FLAT_RUNS))

$(addprefix flat-timing-b0-,$(FLAT_RUNS)): flat-timing-b0-%: $(ENGINE_B0)/final.def $(TOP_B0)/final.def
	@mkdir -p $(TOP_B0)/flat
	FLAT_REVISION=b0 MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) OUT_DIR=$(TOP_B0)/flat/$* \
		FLAT_CORRUPT=$(FLAT_CORRUPT) TIMING_SETTINGS=$(TIMING_SETTINGS) \
		$(TIMING_EXE) -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl 2>&1 | tee $(TOP_B0)/flat/$*.log

# Equivalence of B0 with the frozen A0 netlist
# Both sides are the final reports' netlists, which leave out the fill, tap
# and decap cells that have no Liberty model for the reference.
.PHONY: equiv-eco equiv-eco-engine equiv-eco-top
equiv-eco: equiv-eco-engine equiv-eco-top

equiv-eco-engine:
	printf '%s\n' $(call a0_results,dpe_engine)/6_final.v > $(ENGINE_B0)/frozen.f
	$(call run_equivalence,dpe_engine,$(ENGINE_B0)/frozen.f,$(call eco_results,dpe_engine,$(ENGINE_B0))/6_final.v,$(ENGINE_B0)/equiv,core_clk,,$(ENGINE)/synth/stages)

equiv-eco-top:
	printf '%s\n' $(call a0_results,dpe_top)/6_final.v > $(TOP_B0)/frozen.f
	$(call run_equivalence,dpe_top,$(TOP_B0)/frozen.f,$(call eco_results,dpe_top,$(TOP_B0))/6_final.v,$(TOP_B0)/equiv,core_clk noc_clk,dpe_engine,$(TOP)/synth/stages,core_rst_n axil_rst_n noc_rst_n,x_any,$(ENGINE_B0)/dpe_engine_slow.lib)
