# Metal-only changes on spare cells

SPARE_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARE_ECO_SCRIPT = $(SPARE_ECO_ROOT)/flow/scripts/spare_eco.tcl
SPARE_TRIAL_EDITS = $(SPARE_ECO_ROOT)/eco/spare_trial
SPARE_TRIAL_DIR = $(SPARE_ECO_ROOT)/build/spare_trial
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff_runs

# Routing layers as the level's flow sets them
spare_eco_layers = $(foreach name,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) = //p' $(SPARE_ECO_ROOT)/flow/$(1)/config.mk))

# $(1) level, $(2) routed results, $(3) global route layer script, $(4) edit file
define spare_eco_run
	@test -s $(2)/6_final.odb || { echo "spare eco: $(2)/6_final.odb is missing"; exit 1; }
	@test -s $(4) || { echo "spare eco: edit file $(4) is missing"; exit 1; }
	rm -rf $(SPARE_TRIAL_DIR)/$(1)
	mkdir -p $(SPARE_TRIAL_DIR)/$(1)
	cp -p $(2)/6_final.odb $(SPARE_TRIAL_DIR)/$(1)/start.odb
	cp -p $(2)/6_final.sdc $(SPARE_TRIAL_DIR)/$(1)/6_final.sdc
	ECO_DB_IN=$(SPARE_TRIAL_DIR)/$(1)/start.odb ECO_EDITS=$(4) \
	  ECO_DEF_OUT=$(SPARE_TRIAL_DIR)/$(1)/6_final.def ECO_DB_OUT=$(SPARE_TRIAL_DIR)/$(1)/6_final.odb \
	  ECO_DRC_REPORT=$(SPARE_TRIAL_DIR)/$(1)/route_drc.rpt FASTROUTE_TCL=$(3) $(call spare_eco_layers,$(1)) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(SPARE_ECO_SCRIPT) > $(SPARE_TRIAL_DIR)/$(1)/spare_eco.log 2>&1 \
	  || { tail -20 $(SPARE_TRIAL_DIR)/$(1)/spare_eco.log; exit 1; }
	grep "^spare eco:" $(SPARE_TRIAL_DIR)/$(1)/spare_eco.log
	cd $(SPARE_ECO_ROOT) && $(SIGNOFF) run signoff/$(1)_spare_trial.toml --only frozen --out $(SIGNOFF_OUT)/spare_trial_$(1)
endef

.PHONY: spare-eco-trial spare-eco-trial-slice spare-eco-trial-top

spare-eco-trial: spare-eco-trial-slice spare-eco-trial-top

spare-eco-trial-slice:
	$(call spare_eco_run,ipe_slice,$(SLICE_RESULTS),$(PNR_PLATFORM)/fastroute.tcl,$(SPARE_TRIAL_EDITS)/ipe_slice.txt)

spare-eco-trial-top:
	$(call spare_eco_run,ipe_top,$(TOP_RESULTS),$(SPARE_ECO_ROOT)/flow/scripts/top_fastroute.tcl,$(SPARE_TRIAL_EDITS)/ipe_top.txt)

# Layers above M4 that a metal-only change on the top keeps, as release 2.1 kept them
SPARE_FROZEN_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: test-compare-layers

# A change of M2 alone passes; one that moves an M6 wire must fail on the frozen layers
LAYER_CASES = $(SPARE_ECO_ROOT)/tests/cases/layers
LAYER_COMPARE = python3 $(SPARE_ECO_ROOT)/scripts/compare_layers.py --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --frozen $(SPARE_FROZEN_LAYERS) --start $(LAYER_CASES)/start.def

test-compare-layers: CHECKS_DIR = $(SPARE_ECO_ROOT)/build/checks/layers
test-compare-layers:
	@$(if $(value expect_failure),true,echo "test-compare-layers: expect_failure from tools/checks.mk is missing"; exit 1)
	$(LAYER_COMPARE) --eco $(LAYER_CASES)/moved_m2.def
	$(call expect_failure,test-compare-layers-frozen,$(LAYER_COMPARE) --eco $(LAYER_CASES)/moved_m6.def,frozen layers changed: M5 V5 M6)
	$(call expect_failure,test-compare-layers-missing,$(LAYER_COMPARE) --eco $(LAYER_CASES)/missing.def,cannot read DEF)
