# Flat static drop of the whole block

# The top's grid with the six engines' grids and cells in place, fed at the bumps, is solved
# once for each rail. Each instance takes its power from the sign-off power run of its level.
# FLAT_IR_ENGINE_DEF=build/dpe_top/final.def shows a failure.
.PHONY: flat-ir

FLAT_IR_DIR ?= build/flat_ir
FLAT_IR_TOP_DEF ?= build/dpe_top/final.def
FLAT_IR_ENGINE_DEF ?= build/dpe_engine/final.def
FLAT_IR_ENGINE_LEF ?= build/dpe_engine/dpe_engine.lef
FLAT_IR_TOP_CONFIG ?= signoff/dpe_top.toml
FLAT_IR_ENGINE_CONFIG ?= signoff/dpe_engine.toml
FLAT_IR_TOP_POWER ?= build/signoff/dpe_top/power/instances.tsv
FLAT_IR_ENGINE_POWER ?= build/signoff/dpe_engine/power/instances.tsv

# Solver of the sign-off drop check
# The layout tool's own drop analysis read 3.42 mV on the engine where this one reads sign-off's
# 3.06 mV from the same inputs, so the flat figures come from OpenROAD.
FLAT_IR_SOLVER ?= openroad

# Supply of the slow corner, where sign-off takes the power
FLAT_IR_SUPPLY ?= 0.63

FLAT_IR_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLAT_IR_LEFS = $(FLAT_IR_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLAT_IR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28,$(FLAT_IR_LEF_DIR)/$(macro).lef)

flat-ir:
	@echo "== flat view of dpe_top with its engines"
	rm -rf $(FLAT_IR_DIR)
	python3 scripts/flat_ir.py build --out $(FLAT_IR_DIR) \
		--top-def $(FLAT_IR_TOP_DEF) --engine-def $(FLAT_IR_ENGINE_DEF) \
		--lef $(FLAT_IR_LEFS) $(FLAT_IR_ENGINE_LEF) \
		--top-power $(FLAT_IR_TOP_POWER) --engine-power $(FLAT_IR_ENGINE_POWER) \
		--top-config $(FLAT_IR_TOP_CONFIG) --engine-config $(FLAT_IR_ENGINE_CONFIG) \
		--bumps signoff/dpe_top.bumps.toml
	@for net in VDD VSS; do \
		echo "== static drop of $$net"; \
		FLAT_IR_DIR=$(CURDIR)/$(FLAT_IR_DIR) FLAT_IR_NET=$$net FLAT_IR_SUPPLY=$(FLAT_IR_SUPPLY) \
		FLAT_IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl FLAT_IR_LEFS="$(FLAT_IR_LEFS)" \
		$(FLAT_IR_SOLVER) -no_splash -threads $(THREADS) -exit scripts/flat_ir.tcl > $(FLAT_IR_DIR)/$$net.log 2>&1 \
			|| { tail -20 $(FLAT_IR_DIR)/$$net.log; exit 1; }; \
		grep -E '^flat-ir|PSM|Worstcase IR' $(FLAT_IR_DIR)/$$net.log; \
	done
	python3 scripts/flat_ir.py report --out $(FLAT_IR_DIR) --supply $(FLAT_IR_SUPPLY)

# The same analysis of B0, on the B0 layouts and the power of their sign-off runs
.PHONY: flat-ir-b0
flat-ir-b0:
	$(MAKE) flat-ir FLAT_IR_DIR=build/flat_ir_b0 \
		FLAT_IR_TOP_DEF=build/dpe_top_b0/final.def FLAT_IR_ENGINE_DEF=build/dpe_engine_b0/final.def \
		FLAT_IR_ENGINE_LEF=build/dpe_engine_b0/dpe_engine.lef \
		FLAT_IR_TOP_CONFIG=signoff/dpe_top_b0.toml FLAT_IR_ENGINE_CONFIG=signoff/dpe_engine_b0.toml \
		FLAT_IR_TOP_POWER=build/signoff/dpe_top_b0/power/instances.tsv \
		FLAT_IR_ENGINE_POWER=build/signoff/dpe_engine_b0/power/instances.tsv
