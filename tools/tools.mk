# Tool commands for the Makefile

SYNTH_TOOL  := gatesyn
LAYOUT_EXE  := /usr/local/bin/laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

KIT_LIBS    = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*))
MACRO_LIBS  = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
zero_map = $(subst @,$(space),$(subst $(space),$(comma)$(space),$(foreach item,$(1),$(item):@0)))

# Static timing of the flat top
# laypnr takes OpenROAD's timing commands and times the flat top with the six
# engines in about a minute and a half, where openroad takes several minutes.
TIMING_EXE  := $(LAYOUT_EXE)

# Timer settings that the flat timing script sources after the constraints
TIMING_SETTINGS := tools/timing_settings.tcl

# Synthesis
# $(1) top, $(2) file list, $(3) SDC, $(4) netlist, $(5) report folder,
# $(6) black box module, $(7) its Liberty
define run_synthesis
	@echo "== synthesis of $(1)"
	mkdir -p $(5)
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(THREADS) "$(6)" "$(7)" 2>&1 | tee $(5)/synth.log
endef

# Options of laypnr's repair that the top's placement hook reads
PLACE_TOOL_OPTIONS := tools/place_options.tcl

# Layout flow
# laypnr's tree builder takes limits on skew and slew of its own, which the
# level's settings give as CTS_MAX_SKEW and CTS_MAX_SLEW (ps).
# Every step's estimates follow the extraction rules (parasitics.tcl).
# $(1) level, $(2) netlist, $(3) SDC, $(4) work folder, then the flow's
# targets and variables
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	'CTS_TOOL_ARGS=-max_skew $$(CTS_MAX_SKEW) -max_slew $$(CTS_MAX_SLEW)' \
	LAYER_PARASITICS_FILE=$(CURDIR)/tools/parasitics.tcl \
	TIMING_SETTINGS=$(CURDIR)/$(TIMING_SETTINGS) \
	EXTRACT_EXE=$(EXTRACT_EXE) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(4) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(2) \
	SDC_FILE=$(CURDIR)/$(3) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	PLACE_TOOL_OPTIONS=$(CURDIR)/$(PLACE_TOOL_OPTIONS) \
	$(FLOW_SETTINGS)

# $(1) level, $(2) netlist, $(3) SDC
define run_placement
	@echo "== placement of $(1)"
	rm -rf build/$(1)/place_flow
	$(call flow_make,$(1),$(2),$(3),build/$(1)/place_flow) place 2>&1 | tee build/$(1)/place.log
	EXPORT_DIR=$(CURDIR)/build/$(1) EXPORT_STAGE=3_place EXPORT_NAME=placed $(call flow_make,$(1),$(2),$(3),build/$(1)/place_flow) run RUN_SCRIPT=$(CURDIR)/scripts/export_layout.tcl RUN_LOG_NAME_STEM=export_placed 2>&1 | tee build/$(1)/export.log
endef

# Export of the finished layout
# $(1) level, $(2) netlist, $(3) SDC
define run_export
	EXPORT_DIR=$(CURDIR)/build/$(1) EXPORT_STAGE=6_final EXPORT_NAME=final $(call flow_make,$(1),$(2),$(3),build/$(1)/final_flow) run RUN_SCRIPT=$(CURDIR)/scripts/export_layout.tcl RUN_LOG_NAME_STEM=export_final 2>&1 | tee build/$(1)/export.log
	cp build/$(1)/final_flow/results/asap7/*/base/6_final.gds build/$(1)/$(1).gds
endef

# Extraction of the finished layout
# Sign-off extracts with openroad's extractor and the kit's cut resistance.
# laypnr's own extraction gave 2 to 10% more net capacitance on the same
# routes, so the final parasitics, and the summary, flat timing and views that
# read them, come from openroad, which reads the layout as DEF.
EXTRACT_EXE := openroad

# $(1) level, $(2) netlist, $(3) SDC
define run_extraction
	@echo "== extraction of $(1)"
	$(call flow_make,$(1),$(2),$(3),build/$(1)/final_flow) run RUN_SCRIPT=$(CURDIR)/scripts/extract_final.tcl RUN_LOG_NAME_STEM=extract_final OPENROAD_EXE=$(EXTRACT_EXE) 2>&1 | tee build/$(1)/extract.log
endef

# $(1) level, $(2) netlist, $(3) SDC
define run_final
	@echo "== route and finish of $(1)"
	rm -rf build/$(1)/final_flow
	$(call flow_make,$(1),$(2),$(3),build/$(1)/final_flow) finish 2>&1 | tee build/$(1)/final.log
	$(call run_extraction,$(1),$(2),$(3))
	$(call run_export,$(1),$(2),$(3))
endef

# Route, a stage of the level's own on the routed database, then finish
# The flow's own targets would make the whole flow again in a second call,
# because its synthesis step leaves no file behind when it is given a
# netlist, so the finish runs its steps by name.
# $(1) level, $(2) netlist, $(3) SDC
define run_route
	@echo "== route of $(1)"
	rm -rf build/$(1)/final_flow
	$(call flow_make,$(1),$(2),$(3),build/$(1)/final_flow) 5_2_route 2>&1 | tee build/$(1)/final.log
endef

# $(1) level, $(2) netlist, $(3) SDC, $(4) script, $(5) log name
define run_routed_stage
	@echo "== $(5) of $(1)"
	$(call flow_make,$(1),$(2),$(3),build/$(1)/final_flow) run RUN_SCRIPT=$(CURDIR)/$(4) RUN_LOG_NAME_STEM=$(5) 2>&1 | tee build/$(1)/$(5).log
endef

# $(1) level, $(2) netlist, $(3) SDC
define run_finish
	@echo "== finish of $(1)"
	$(call flow_make,$(1),$(2),$(3),build/$(1)/final_flow) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds 2>&1 | tee -a build/$(1)/final.log
	$(call run_extraction,$(1),$(2),$(3))
	$(call run_export,$(1),$(2),$(3))
endef

# Timing settings of the views
# The flow's view step reads the parasitics file and no hook of its own, so
# view_parasitics.tcl brings the timing settings along: without them laypnr
# times the two inputs of a gate that carry one signal as switching together,
# and a view's minimum period came out 4.6 ps (A0) to 25.5 ps (B0) over what
# report_clock_min_period and sign-off read on the same layout.
VIEW_SETTINGS := LAYER_PARASITICS_FILE=$(CURDIR)/tools/view_parasitics.tcl

# Timing and layout views of a block
# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output times. The
# driving cells come out of the stage's SDC first: they name the slow library,
# which the other sessions lack, and they would count the port driver into
# every arc of the view.
# $(1) level, $(2) netlist, $(3) SDC, $(4) work folder, $(5) source stage,
# $(6) views folder
define run_abstract
	@echo "== views of $(1) from $(5)"
	sed -i '/^set_driving_cell/d' $(4)/results/asap7/*/base/$(5).sdc
	$(call flow_make,$(1),$(2),$(3),$(4)) do-generate_abstract ABSTRACT_SOURCE=$(5) CORNERS=slow $(VIEW_SETTINGS) 2>&1 | tee build/$(1)/abstract_slow.log
	$(call flow_make,$(1),$(2),$(3),$(4)) do-generate_abstract ABSTRACT_SOURCE=$(5) CORNERS=fast $(VIEW_SETTINGS) 2>&1 | tee build/$(1)/abstract_fast.log
	$(call flow_make,$(1),$(2),$(3),$(4)) do-generate_abstract ABSTRACT_SOURCE=$(5) CORNERS=typical $(VIEW_SETTINGS) \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' 2>&1 | tee build/$(1)/abstract_typical.log
	$(if $(filter 6_final,$(5)),$(call run_boundary_insertion,$(1),$(2),$(3),$(4)))
	cp $(4)/results/asap7/*/base/$(1).lef $(4)/results/asap7/*/base/$(1)_slow.lib \
		$(4)/results/asap7/*/base/$(1)_fast.lib $(4)/results/asap7/*/base/$(1)_typical.lib $(6)/
endef

# Clock-tree path of a routed block's views
# Each corner's session finds the mean insertion of the registers on the
# block's port paths, and the view's clock-tree path is set to it, so that a
# tree above balances the block's port registers against its own.
# $(1) level, $(2) netlist, $(3) SDC, $(4) work folder
define run_boundary_insertion
	$(call flow_make,$(1),$(2),$(3),$(4)) run RUN_SCRIPT=$(CURDIR)/scripts/boundary_insertion.tcl RUN_LOG_NAME_STEM=boundary_slow CORNERS=slow 2>&1 | tee build/$(1)/boundary_slow.log
	$(call flow_make,$(1),$(2),$(3),$(4)) run RUN_SCRIPT=$(CURDIR)/scripts/boundary_insertion.tcl RUN_LOG_NAME_STEM=boundary_fast CORNERS=fast 2>&1 | tee build/$(1)/boundary_fast.log
	$(call flow_make,$(1),$(2),$(3),$(4)) run RUN_SCRIPT=$(CURDIR)/scripts/boundary_insertion.tcl RUN_LOG_NAME_STEM=boundary_typical CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' 2>&1 | tee build/$(1)/boundary_typical.log
	for corner in slow fast typical; do \
		python3 scripts/clock_tree_path.py $(4)/results/asap7/$(1)/base/$(1)_$$corner.lib core_clk $(4)/results/asap7/$(1)/base/boundary_insertion_$$corner.txt; \
	done
endef

# Equivalence of a netlist with the RTL
# With x_any as $(9), an x of the reference may take any value, as long as the
# findings of gatesyn ref name one. A read past the end of a vector is x in
# the RTL but a value of the synthesis' own choosing in the netlist, so under
# golden_x: free no netlist can pass and eqcheck ends with no answer.
# Where the black box has a timing view, synthesis took the block from it and
# its stages hold no box module, so the reference takes the view as well.
# The scan inputs of the boxes are cut in every design because the layout
# stitches its own chains through them. The block's own check holds scan_en
# at 0 with its scan inputs free, which covers them.
# $(1) top, $(2) file list, $(3) netlist, $(4) work folder, $(5) clocks,
# $(6) black box module, $(7) synthesis stages, $(8) active-low resets,
# $(9) x_any to let open values of the RTL take any value, $(10) timing view
# of the black box
cut_box_scan = $(if $(1),perl -i -ne 'if (/^\s*$(1)\s+\S+\s*\(/) { $$in = 1 } if ($$skip) { if (s/^[^()]*\)//) { $$skip = 0 } else { next } } elsif ($$in && !s/\.scan_in\s*\([^()]*\)/.scan_in()/ && s/\.scan_in\s*\([^()]*$$/.scan_in()/) { $$skip = 1 } $$in = 0 if !$$skip && /\);\s*$$/; print' $(2))
# The job runs in the work folder, so the block's view is given by its real path.
equiv_libs = $(KIT_LIBS) $(MACRO_LIBS) $(if $(10),$(realpath $(10)))

define run_equivalence
	@echo "== equivalence of $(1): $(3)"
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(equiv_libs),--lib $(lib)) $(if $(6),$(if $(10),,--blackbox $(6))) --remove-port scan_out --findings $(4)/findings.txt -o $(4)/in/reference.v -f $(2) 2>&1 | tee $(4)/reference.log
	grep '^x ' $(4)/findings.txt | sed 's/^/open value: /' || true
	python3 scripts/drop_port.py scan_out $(3) $(4)/in/netlist.v
	cp -r $(7) $(4)/in/stages
	$(call cut_box_scan,$(6),$(4)/in/reference.v $(4)/in/netlist.v $(4)/in/stages/*.v)
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call quoted_list,$(equiv_libs))]"; \
	  echo "mode: replace"; \
	  if [ "$(9)" = x_any ] && grep -q '^x ' $(4)/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(5))]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  $(if $(8),echo "reset: {$(call zero_map,$(8))}"; echo "reset_cycles: 12";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; } > $(4)/job.yaml
	cd $(4) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equivalence.log
endef

# Simulation of a bench in four states
# $(1) bench top, $(2) file list, $(3) plusargs, $(4) log
define run_simulation
	@echo "== simulation of $(1) $(3)"
	$(SIM_TOOL) sim -f $(2) --top $(1) --threads $(THREADS) $(3) 2>&1 | tee $(4)
endef

# Four-state run of a bench from an unknown start
# Registers and memories start at X, so no initial-value option is given.
# $(1) bench top, $(2) file list, $(3) plusargs, $(4) log
define run_xcheck
	@echo "== four-state simulation of $(1) $(3)"
	$(SIM_TOOL) sim -f $(2) --top $(1) --threads $(THREADS) $(3) 2>&1 | tee $(4)
endef
