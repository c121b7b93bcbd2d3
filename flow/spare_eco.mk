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

# Release 2.1: result bit 29 older and ID revision 3, by metal alone on the routed release 2.0 top
ECO_EDITS = $(SPARE_ECO_ROOT)/eco/ipe_top_eco2.txt
ECO_VARIANT = eco2
ECO_RESULTS = $(TOP_WORK)/results/asap7/ipe_top/$(ECO_VARIANT)
ECO_LAYOUT_DIR = $(SPARE_ECO_ROOT)/build/eco/layout

# The change's own routing layers, read by this stage alone; every layer above them stays
ECO_LAYERS = M2 M4
ECO_FROZEN_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

# Lumped wire capacitance of the estimate, fF per um of half perimeter (M2 to M4)
ECO_WIRE_CAP = 0.18
ECO_ESTIMATE_ENDPOINTS = spare_c38_flop/D
ECO_ESTIMATE_PORTS = result_data[29] s_axi_rdata[0]
ECO_ESTIMATE_THROUGH = spare_c38_aoi22_0/A1 spare_c38_aoi22_0/A2 spare_c38_aoi22_0/B1 spare_c38_aoi22_0/B2

.PHONY: eco-estimate eco-measure eco-layout eco-layers

# $(1) database, $(2) constraints, $(3) parasitics, $(4) edit file or empty, $(5) work folder
define eco_timing
	@test -s $(1) || { echo "eco timing: $(1) is missing"; exit 1; }
	mkdir -p $(5)
	for corner in SS FF; do \
	  CORNER_LIBS="$$(echo '$(CORNER_LIBS)' | sed "s/@/$$corner/g") $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_$$([ $$corner = SS ] && echo slow || echo fast).lib" \
	  ECO_DB_IN=$(1) ECO_SDC=$(2) ECO_SPEF=$(3) ECO_WORK=$(5) ECO_CORNER=$$corner ECO_EDITS=$(4) ECO_WIRE_CAP=$(ECO_WIRE_CAP) \
	  ECO_ENDPOINTS="$(ECO_ESTIMATE_ENDPOINTS)" ECO_PORTS="$(ECO_ESTIMATE_PORTS)" ECO_THROUGH="$(ECO_ESTIMATE_THROUGH)" \
	  PLATFORM_DIR=$(PNR_PLATFORM) $(PNR_EXE) -exit -threads $(PNR_THREADS) $(SPARE_ECO_ROOT)/flow/scripts/spare_eco_estimate.tcl \
	    > $(5)/$$corner.log 2>&1 || { tail -5 $(5)/$$corner.log; exit 1; }; \
	  awk -v corner=$$corner '/^spare estimate: (max|min)/ { label = $$0; sub(/^spare estimate: /, "", label) } \
	    /slack \(/ { printf "eco timing: %s %s slack %s\n", corner, label, $$1; found++ } \
	    END { if (found == 0) { print "eco timing: FAIL no slack in the " corner " report"; exit 1 } }' \
	    $(5)/$$corner.log || exit 1; \
	done
endef

# Time the edits on the routed top before routing them, one corner a session
eco-estimate:
	$(call eco_timing,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.sdc,$(TOP_RESULTS)/6_final.spef,$(ECO_EDITS),$(ECO_LAYOUT_DIR)/estimate)

# Time the same paths on the change's routed and extracted layout
eco-measure:
	$(call eco_timing,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.sdc,$(ECO_RESULTS)/6_final.spef,,$(ECO_LAYOUT_DIR)/measure)

eco-layout: $(ECO_RESULTS)/6_1_fill.odb

# Reconnect the spares on the routed release 2.0 top and route the touched nets
$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO_EDITS) $(SPARE_ECO_SCRIPT) $(SPARE_ECO_ROOT)/flow/scripts/spare_eco_edits.tcl
	@test -s $(TOP_RESULTS)/6_final.sdc || { echo "eco layout: $(TOP_RESULTS)/6_final.sdc is missing"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_LAYOUT_DIR)/route_drc.rpt
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_DIR)
	ECO_DB_IN=$(TOP_RESULTS)/6_final.odb ECO_EDITS=$(ECO_EDITS) ECO_LAYERS="$(ECO_LAYERS)" \
	  ECO_DEF_OUT=$(ECO_LAYOUT_DIR)/6_1_fill.def ECO_DB_OUT=$(ECO_LAYOUT_DIR)/6_1_fill.odb \
	  ECO_DRC_REPORT=$(ECO_LAYOUT_DIR)/route_drc.rpt FASTROUTE_TCL=$(SPARE_ECO_ROOT)/flow/scripts/top_fastroute.tcl \
	  $(call spare_eco_layers,ipe_top) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(SPARE_ECO_SCRIPT) > $(ECO_LAYOUT_DIR)/spare_eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/spare_eco.log; exit 1; }
	grep "^spare eco:" $(ECO_LAYOUT_DIR)/spare_eco.log | grep -v "^spare eco: [a-z_0-9]*/[A-Z0-9]* "
	cp -p $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp -p $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp -p $(ECO_LAYOUT_DIR)/6_1_fill.odb $@

# List the layers whose shapes differ from release 2.0; fail on a frozen one
eco-layers:
	python3 $(SPARE_ECO_ROOT)/scripts/compare_layers.py --start $(TOP_RESULTS)/6_final.def \
	  --eco $(ECO_RESULTS)/6_final.def --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef --frozen $(ECO_FROZEN_LAYERS) --out $(ECO_LAYOUT_DIR)/layers.txt

.PHONY: eco-check-floorplan eco-check-spares

# Hold the change's layout to the floorplan, from its database with the keep-out's
# routing blockages, which the final DEF leaves out
eco-check-floorplan:
	LAYOUT_ODB=$(ECO_RESULTS)/6_1_fill.odb LAYOUT_DEF=$(ECO_LAYOUT_DIR)/6_1_fill_blockages.def \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(SPARE_ECO_ROOT)/flow/scripts/write_def.tcl > $(ECO_LAYOUT_DIR)/write_def.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT_DIR)/write_def.log; exit 1; }
	python3 $(CHECK_ROOT)/scripts/check_floorplan.py top --stage placed --def $(ECO_LAYOUT_DIR)/6_1_fill_blockages.def \
	  --config $(CHECK_ROOT)/flow/ipe_top/config.mk --lef $(CHECK_TOP_LEFS)

# The spares that the edit file uses are connected as it says, the others as before
eco-check-spares:
	$(MAKE) check-spares-top SPARES_TOP_DEF=$(ECO_RESULTS)/6_final.def SPARES_TOP_EDITS=$(ECO_EDITS)

.PHONY: test-compare-layers

# A change of M2 alone passes; one that moves an M6 wire must fail on the frozen layers
LAYER_CASES = $(SPARE_ECO_ROOT)/tests/cases/layers
LAYER_COMPARE = python3 $(SPARE_ECO_ROOT)/scripts/compare_layers.py --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --frozen $(ECO_FROZEN_LAYERS) --start $(LAYER_CASES)/start.def

test-compare-layers: CHECKS_DIR = $(SPARE_ECO_ROOT)/build/checks/layers
test-compare-layers:
	@$(if $(value expect_failure),true,echo "test-compare-layers: expect_failure from tools/checks.mk is missing"; exit 1)
	$(LAYER_COMPARE) --eco $(LAYER_CASES)/moved_m2.def
	$(call expect_failure,test-compare-layers-frozen,$(LAYER_COMPARE) --eco $(LAYER_CASES)/moved_m6.def,frozen layers changed: M5 V5 M6)
	$(call expect_failure,test-compare-layers-missing,$(LAYER_COMPARE) --eco $(LAYER_CASES)/missing.def,cannot read DEF)

.PHONY: image-eco

# Draw the change's cells and wires over the routed top, for the run record
image-eco:
	$(PYTHON_EXE) $(SPARE_ECO_ROOT)/scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def --edits $(ECO_EDITS) \
	  --lef $(TOP_LEFS) --out $(SPARE_ECO_ROOT)/doc/eco2_change.png
