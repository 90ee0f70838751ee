# Hand-off views

# Keep the including Makefile's default goal
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF := build/handoff
HANDOFF_REVISIONS := a0 b0
HANDOFF_LEVELS := dpe_engine dpe_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast typical

# Extraction corners as name and model of the platform's rules
# ASAP7 ships a single model, which sign-off reads at every timing corner.
HANDOFF_EXTRACTION := nominal 0

# Sign-off timing corners and modes that a whole run reports
HANDOFF_SIGNOFF_CORNERS := SS FF TT

# Inputs of each revision
# A0 is the frozen build in build/LEVEL/. B0 is the ECO's, in build/LEVEL_b0/,
# with the same file names. Any of these can be set on the command line, as
# in VIEWS_DATABASE_b0_dpe_top=build/dpe_top_b0/final.def.
VIEWS_SOURCE_a0_dpe_engine ?= build/dpe_engine
VIEWS_SOURCE_a0_dpe_top ?= build/dpe_top
VIEWS_SOURCE_b0_dpe_engine ?= build/dpe_engine_b0
VIEWS_SOURCE_b0_dpe_top ?= build/dpe_top_b0

VIEWS_SDC_a0_dpe_engine_func ?= constraints/dpe_engine.func.sdc
VIEWS_SDC_a0_dpe_engine_shift ?= constraints/dpe_engine.shift.sdc
VIEWS_SDC_a0_dpe_top_func ?= constraints/dpe_top.func.sdc
VIEWS_SDC_a0_dpe_top_shift ?= constraints/dpe_top.shift.sdc
VIEWS_SDC_b0_dpe_engine_func ?= constraints/dpe_engine_b0.func.sdc
VIEWS_SDC_b0_dpe_engine_shift ?= constraints/dpe_engine_b0.shift.sdc
VIEWS_SDC_b0_dpe_top_func ?= constraints/dpe_top_b0.func.sdc
VIEWS_SDC_b0_dpe_top_shift ?= constraints/dpe_top_b0.shift.sdc

VIEWS_SIGNOFF_a0_dpe_engine ?= build/signoff/dpe_engine
VIEWS_SIGNOFF_a0_dpe_top ?= build/signoff/dpe_top
VIEWS_SIGNOFF_b0_dpe_engine ?= build/signoff/dpe_engine_b0
VIEWS_SIGNOFF_b0_dpe_top ?= build/signoff/dpe_top_b0

# The routed database is the flow's final one under the level's folder
# unless VIEWS_DATABASE_REV_LEVEL names it.
views_database = $(or $(VIEWS_DATABASE_$(1)_$(2)),$(wildcard $(VIEWS_SOURCE_$(1)_$(2))/*_flow/results/asap7/$(2)/base/6_final.odb))

# The build's extraction of the routed level, on which the constraints and
# timing views are timed
views_timing_spef = $(or $(VIEWS_TIMING_SPEF_$(1)_$(2)),$(wildcard $(VIEWS_SOURCE_$(1)_$(2))/*_flow/results/asap7/$(2)/base/6_final.spef))

# Views that the build writes, as source file and hand-off name
# The top's abstract and timing views are written here.
copied_views = final.v:$(2).v final.def:$(2).def $(2).gds:$(2).gds \
	$(if $(filter dpe_engine,$(2)),$(2).lef:$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib:$(2)_$(corner).lib))
written_views = $(foreach corner,$(word 1,$(HANDOFF_EXTRACTION)),$(2).$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc) \
	$(if $(filter dpe_top,$(2)),$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib))

# Layout session on a routed database
# $(1) revision, $(2) level, $(3) step, $(4) log name, then settings
views_session = mkdir -p $(HANDOFF)/work/$(1)/$(2) && \
	VIEWS_STEP=$(3) VIEWS_OUT=$(CURDIR)/$(HANDOFF)/$(1)/$(2) VIEWS_WORK=$(CURDIR)/$(HANDOFF)/work/$(1)/$(2) \
	VIEWS_DATABASE=$(abspath $(call views_database,$(1),$(2))) VIEWS_EXTRACTION_CORNERS='$(HANDOFF_EXTRACTION)' \
	VIEWS_TIMING_SPEF=$(abspath $(call views_timing_spef,$(1),$(2))) \
	$(if $(TIMING_SETTINGS),TIMING_SETTINGS=$(CURDIR)/$(TIMING_SETTINGS)) \
	$(call flow_make,$(2),$(VIEWS_SOURCE_$(1)_$(2))/final.v,$(VIEWS_SDC_$(1)_$(2)_func),$(HANDOFF)/work/$(1)/$(2)) \
	run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=$(4) \
	ENGINE_VIEWS=$(abspath $(VIEWS_SOURCE_$(1)_dpe_engine)) $(5) \
	2>&1 | tee $(HANDOFF)/work/$(1)/$(2)/$(4).log

# Libraries of a level at the typical corner
# The kit's SRAM views are typical already. The top takes the engine's own
# typical view of the same revision.
typical_libs = '$$(TC_NLDM_LIB_FILES) $(if $(filter dpe_top,$(2)),$(abspath $(VIEWS_SOURCE_$(1)_dpe_engine))/dpe_engine_typical.lib,$$(ADDITIONAL_LIBS))'

.PHONY: views $(addprefix views-,$(HANDOFF_REVISIONS))
views: $(addprefix views-,$(HANDOFF_REVISIONS))

define handoff_level
# Hand-off of $(2) in revision $(1)

.PHONY: views-$(1)-$(2)
views-$(1): views-$(1)-$(2)
views-$(1)-$(2): $(HANDOFF)/$(1)/$(2)/contents.txt

# Record the inputs
# The inputs are hashed, not named as prerequisites, so that no rule of the
# flow runs from here. A missing input stops the target at this step.
$(HANDOFF)/$(1)/$(2)/views.inputs: FORCE
	@echo "== inputs of $(2) $(1)"
	@test -n "$(call views_database,$(1),$(2))" || { echo "views: no routed database of $(2) $(1) under $(VIEWS_SOURCE_$(1)_$(2)); set VIEWS_DATABASE_$(1)_$(2)"; exit 1; }
	@test $$(words $(call views_database,$(1),$(2))) -eq 1 || { echo "views: several databases of $(2) $(1): $(call views_database,$(1),$(2))"; exit 1; }
	@test $$(words $(call views_timing_spef,$(1),$(2))) -eq 1 || { echo "views: not one extraction of $(2) $(1) beside its database: '$(call views_timing_spef,$(1),$(2))'; set VIEWS_TIMING_SPEF_$(1)_$(2)"; exit 1; }
	$$(call record_inputs,$(call views_database,$(1),$(2)) $(call views_timing_spef,$(1),$(2)) $(foreach view,$(call copied_views,$(1),$(2)),$(VIEWS_SOURCE_$(1)_$(2))/$(word 1,$(subst :, ,$(view)))) $(foreach mode,$(HANDOFF_MODES),$(VIEWS_SDC_$(1)_$(2)_$(mode))) $(if $(filter dpe_top,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_SOURCE_$(1)_dpe_engine)/dpe_engine_$(corner).lib) $(VIEWS_SOURCE_$(1)_dpe_engine)/dpe_engine.lef),$(HANDOFF_EXTRACTION))

# Copy what the build wrote
$(HANDOFF)/$(1)/$(2)/copied.done: $(HANDOFF)/$(1)/$(2)/views.inputs
	@echo "== copied views of $(2) $(1)"
	$(foreach view,$(call copied_views,$(1),$(2)),cp -a $(VIEWS_SOURCE_$(1)_$(2))/$(word 1,$(subst :, ,$(view))) $(HANDOFF)/$(1)/$(2)/$(word 2,$(subst :, ,$(view))) && ) true
	$(if $(filter %.odb,$(call views_database,$(1),$(2))),cp -a $(call views_database,$(1),$(2)) $(HANDOFF)/$(1)/$(2)/$(2).odb)
	touch $$@

# Extract the routed layout
$(HANDOFF)/$(1)/$(2)/$(2).$(word 1,$(HANDOFF_EXTRACTION)).spef: $(HANDOFF)/$(1)/$(2)/views.inputs scripts/write_views.tcl
	@echo "== parasitics of $(2) $(1)"
	$$(call views_session,$(1),$(2),layout,layout,CORNERS=slow)

# Write each mode's constraints
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc): $(HANDOFF)/$(1)/$(2)/$(2).%.sdc: $(HANDOFF)/$(1)/$(2)/$(2).$(word 1,$(HANDOFF_EXTRACTION)).spef
	@echo "== $$* constraints of $(2) $(1)"
	$$(call views_session,$(1),$(2),sdc,sdc_$$*,'CORNERS=slow fast' VIEWS_MODE=$$* VIEWS_SDC=$(CURDIR)/$$(VIEWS_SDC_$(1)_$(2)_$$*))

ifeq ($(2),dpe_top)
# Write the abstract of the top
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(HANDOFF)/$(1)/$(2)/views.inputs scripts/write_views.tcl
	@echo "== abstract of $(2) $(1)"
	$$(call views_session,$(1),$(2),abstract,abstract,CORNERS=slow)

# Write the top's timing views, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib): $(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF)/$(1)/$(2)/$(2).$(word 1,$(HANDOFF_EXTRACTION)).spef
	@echo "== $$* timing view of $(2) $(1)"
	$$(call views_session,$(1),$(2),liberty,liberty_$$*,CORNERS=$$* TYPICAL_LIB_FILES=$$(call typical_libs,$(1),$(2)) VIEWS_SDC=$(CURDIR)/$(VIEWS_SDC_$(1)_$(2)_func))
endif

# Collect the sign-off reports
# They must come from a whole run on the same layout and GDS.
$(HANDOFF)/$(1)/$(2)/signoff.done: $(HANDOFF)/$(1)/$(2)/views.inputs FORCE
	@echo "== sign-off reports of $(2) $(1)"
	python3 scripts/handoff_reports.py $(VIEWS_SIGNOFF_$(1)_$(2)) $(HANDOFF)/$(1)/$(2)/signoff \
		--layout $(VIEWS_SOURCE_$(1)_$(2))/final.def --gds $(VIEWS_SOURCE_$(1)_$(2))/$(2).gds \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_SIGNOFF_CORNERS)
	touch $$@

# List what was handed off
$(HANDOFF)/$(1)/$(2)/contents.txt: $(HANDOFF)/$(1)/$(2)/copied.done $(addprefix $(HANDOFF)/$(1)/$(2)/,$(call written_views,$(1),$(2))) $(HANDOFF)/$(1)/$(2)/signoff.done
	@echo "== views of $(2) $(1)"
	cd $(HANDOFF)/$(1)/$(2) && find . -type f ! -name '*.done' ! -name views.inputs ! -name contents.txt ! -path './signoff/*/*' \
		-printf '%s %P\n' | sort -k 2 | awk '{ printf "%14d  %s\n", $$$$1, $$$$2 }' > contents.txt
	cd $(HANDOFF)/$(1)/$(2) && du -sb signoff/timing signoff/ir | awk '{ printf "%14d  %s/\n", $$$$1, $$$$2 }' >> contents.txt
	cat $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

.DEFAULT_GOAL := $(handoff_default_goal)
