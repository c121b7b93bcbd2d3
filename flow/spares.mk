# Spare cell checks

SPARES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARES_CHECK = $(SPARES_ROOT)/scripts/check_spares.py
SPARES_MIX = $(SPARES_ROOT)/flow/scripts/spare_cells.tcl
SPARES_CASES = $(SPARES_ROOT)/tests/cases/spares
SPARES_DIR ?= $(SPARES_ROOT)/build/checks/spares
SPARES_PYTHON ?= $(PYTHON_EXE)

.PHONY: check-spares check-spares-slice check-spares-top test-check-spares image-spares

check-spares: check-spares-slice check-spares-top

# A level's DEF after a metal-only change is checked with the change's edit file
SPARES_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
SPARES_SLICE_EDITS ?=
SPARES_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
SPARES_TOP_EDITS ?=

# Each of the 20 engines must find a spare flop of its own near its control registers
check-spares-slice:
	python3 $(SPARES_CHECK) --level ipe_slice --def $(SPARES_SLICE_DEF) \
	  --floorplan $(SLICE_WORK)/floorplan.json --lef $(SLICE_LEFS) --mix $(SPARES_MIX) \
	  --replicas 'g_engine\\?\[[0-9]+\\?\]\.u_engine\.state_request.*'$(if $(SPARES_SLICE_EDITS), --edits $(SPARES_SLICE_EDITS))

check-spares-top:
	python3 $(SPARES_CHECK) --level ipe_top --def $(SPARES_TOP_DEF) \
	  --floorplan $(TOP_WORK)/floorplan.json --lef $(TOP_LEFS) --mix $(SPARES_MIX)$(if $(SPARES_TOP_EDITS), --edits $(SPARES_TOP_EDITS))

# The cases are small slices with two clusters, whose mixes and cells come with them.
# Each bad case is the good DEF with one patch from make_cases.py.
SPARES_CASE_ARGUMENTS = --level ipe_slice --floorplan $(SPARES_CASES)/floorplan.json \
  --lef $(SPARES_CASES)/cells.lef --mix $(SPARES_CASES)/mix.tcl

# $(1) case, $(2) text that its failure must print
define spares_bad_case
	patch -s -o $(SPARES_DIR)/test/$(1).def $(SPARES_CASES)/good.def $(SPARES_CASES)/$(1).patch
	$(call expect_failure,test-check-spares-$(1),python3 $(SPARES_CHECK) --def $(SPARES_DIR)/test/$(1).def $(SPARES_CASE_ARGUMENTS),$(2))
endef

# $(1) case, $(2) edit file, $(3) text that its failure must print. eco.patch carries
# out the edits of eco.txt, and each other ECO patch but the last spoils that change.
define spares_eco_case
	patch -s -o $(SPARES_DIR)/test/$(1).def $(SPARES_CASES)/good.def $(SPARES_CASES)/$(1).patch
	$(call expect_failure,test-check-spares-$(1),python3 $(SPARES_CHECK) --def $(SPARES_DIR)/test/$(1).def \
	  --edits $(SPARES_CASES)/$(2) $(SPARES_CASE_ARGUMENTS),$(3))
endef

# $(1) edit file, $(2) text that its failure must print, on the layout of eco.patch
define spares_edits_case
	$(call expect_failure,test-check-spares-$(basename $(1)),python3 $(SPARES_CHECK) \
	  --def $(SPARES_DIR)/test/eco.def --edits $(SPARES_CASES)/$(1) $(SPARES_CASE_ARGUMENTS),$(2))
endef

test-check-spares: CHECKS_DIR = $(SPARES_DIR)/test
test-check-spares:
	@$(if $(value expect_failure),true,echo "test-check-spares: expect_failure from tools/checks.mk is missing"; exit 1)
	@rm -rf $(SPARES_DIR)/test
	@mkdir -p $(SPARES_DIR)/test
	python3 $(SPARES_CHECK) --def $(SPARES_CASES)/good.def $(SPARES_CASE_ARGUMENTS)
	$(call spares_bad_case,missing_gate,cluster c01 misses spare_c01_nand2_0)
	$(call spares_bad_case,extra_gate,cluster c00 adds spare_c00_inv_1)
	$(call spares_bad_case,foreign_tie,input B of spare_c00_nand2_0 is on spare_c01_tie0_net)
	$(call spares_bad_case,output_load,output Y of spare_c01_inv_0 feeds _00100_ A)
	$(call spares_bad_case,data_off_tie,D of spare_c01_flop is on _00004_)
	$(call spares_bad_case,clock_off_tree,CLK of spare_c00_flop does not reach port clk through the tree)
	$(call spares_bad_case,clock_on_root,CLK of spare_c01_flop hangs on the root net clk)
	$(call spares_bad_case,enable_inverted,SE of spare_c01_flop reaches port scan_en through 1 inverter)
	$(call spares_bad_case,chain_cut,SI of spare_c01_flop is not driven by a scan flop or a scan_in port)
	$(call spares_bad_case,chain_inverted,SI of spare_c01_flop comes from spare_c00_flop QN through 1 inverter)
	patch -s -o $(SPARES_DIR)/test/chain_inverter_pair.def $(SPARES_CASES)/good.def $(SPARES_CASES)/chain_inverter_pair.patch
	python3 $(SPARES_CHECK) --def $(SPARES_DIR)/test/chain_inverter_pair.def $(SPARES_CASE_ARGUMENTS)
	$(call spares_bad_case,chain_open_end,QN of spare_c01_flop_1 reaches no scan flop SI)
	$(call spares_bad_case,not_fixed,spare_c00_tie1 is PLACED)
	$(call spares_bad_case,out_of_reach,1 standard cell beyond the 20.0 um reach)
	$(call spares_bad_case,share_high,spare share 2.22% is outside 1% to 2%)
	$(call spares_bad_case,unknown_master,1 master of the DEF in no LEF: INVx1_ASAP7_75t_Q)
	$(call spares_bad_case,bad_component,cannot parse component)
	$(call spares_bad_case,bad_net,cannot parse connections of net scan_en)
	$(call spares_bad_case,truncated,DEF ends inside its NETS section)
	$(call spares_bad_case,no_pins,has no PINS section)
	$(call expect_failure,test-check-spares-missing_def,python3 $(SPARES_CHECK) \
	  --def $(SPARES_CASES)/missing.def $(SPARES_CASE_ARGUMENTS),cannot read DEF)
	$(call expect_failure,test-check-spares-old_floorplan,python3 $(SPARES_CHECK) --def $(SPARES_CASES)/good.def \
	  $(subst floorplan.json,floorplan_before_spares.json,$(SPARES_CASE_ARGUMENTS)),has no spare_reach)
	$(call expect_failure,test-check-spares-unknown_mix,python3 $(SPARES_CHECK) --def $(SPARES_CASES)/good.def \
	  $(subst floorplan.json,floorplan_unknown_mix.json,$(SPARES_CASE_ARGUMENTS)),sets no spare gates or ties for mix heavy)
	python3 -c "import json, sys; plan = json.load(open(sys.argv[1])); plan['spare_clusters'][0][1] += 5.0; \
	  json.dump(plan, open(sys.argv[2], 'w'))" $(SPARES_CASES)/floorplan.json $(SPARES_DIR)/test/floorplan_moved.json
	$(call expect_failure,test-check-spares-off_plan,python3 $(SPARES_CHECK) --def $(SPARES_CASES)/good.def \
	  $(subst $(SPARES_CASES)/floorplan.json,$(SPARES_DIR)/test/floorplan_moved.json,$(SPARES_CASE_ARGUMENTS)),cluster c00 stands 5.01 um off its planned centre)
	$(call expect_failure,test-check-spares-replicas,python3 $(SPARES_CHECK) --def $(SPARES_CASES)/good.def \
	  $(SPARES_CASE_ARGUMENTS) --replicas '_0020[0-9]_',find no spare flop of their own)
	patch -s -o $(SPARES_DIR)/test/eco.def $(SPARES_CASES)/good.def $(SPARES_CASES)/eco.patch
	python3 $(SPARES_CHECK) --def $(SPARES_DIR)/test/eco.def --edits $(SPARES_CASES)/eco.txt $(SPARES_CASE_ARGUMENTS)
	$(call expect_failure,test-check-spares-eco_without_edits,python3 $(SPARES_CHECK) --def $(SPARES_DIR)/test/eco.def \
	  $(SPARES_CASE_ARGUMENTS),input A of spare_c01_nand2_0 is on _00003_)
	$(call spares_eco_case,eco_unlisted,eco.txt,spare_c00_nand2_0 is in use in the DEF (input A on _00003_) but)
	$(call spares_eco_case,eco_unapplied,eco.txt,B of spare_c01_nand2_0 is on spare_c01_tie0_net but line 7)
	$(call spares_eco_case,eco_still_driven,eco.txt,Y of _00007_ is on _00004_ but line 13 of the edit file disconnects)
	$(call spares_eco_case,eco_cluster_used,eco_cluster_used.txt,279 standard cells beyond the 20.0 um reach)
	$(call spares_edits_case,eco_missing.txt,cannot read the edit file)
	$(call spares_edits_case,eco_other_level.txt,eco_other_level.txt is for ipe_top)
	$(call spares_edits_case,eco_unknown_instance.txt,line 16: instance spare_c07_nand2_0 is not in the DEF)
	$(call spares_edits_case,eco_unknown_net.txt,line 16: net eco_c01_nor is not in the DEF)
	$(call spares_edits_case,eco_bad_line.txt,line 16: cannot read 'connect _00100_ B')
	@echo "test-check-spares: PASS, the good cases passed and 34 bad cases failed on their own faults"

# Draw both final layouts with their spares, for the user guide
image-spares:
	$(SPARES_PYTHON) $(SPARES_ROOT)/scripts/spare_picture.py --def $(SLICE_RESULTS)/6_final.def \
	  --floorplan $(SLICE_WORK)/floorplan.json --lef $(SLICE_LEFS) --out $(SPARES_ROOT)/doc/spares_slice.png
	$(SPARES_PYTHON) $(SPARES_ROOT)/scripts/spare_picture.py --def $(TOP_RESULTS)/6_final.def \
	  --floorplan $(TOP_WORK)/floorplan.json --lef $(TOP_LEFS) --out $(SPARES_ROOT)/doc/spares_top.png

# Clock power of the unused spare flops at TT, from each routed level
SPARES_POWER_LIBS = $(TYPICAL_CELL_LIBS)
SPARES_TECH_LEF = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: spare-power

spare-power:
	@mkdir -p $(SPARES_DIR)
	LAYOUT_LEFS="$(SPARES_TECH_LEF) $(SLICE_LEFS)" LAYOUT_DEF=$(SLICE_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(SLICE_RESULTS)/6_final.spef CORNER_LIBS="$(SPARES_POWER_LIBS) $(SLICE_RAMS)" \
	  POWER_SDC=$(SPARES_ROOT)/constraints/ipe_slice_func.sdc POWER_VOLTAGE=0.7 POWER_REPORT=$(SPARES_DIR)/power_slice.rpt \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(SPARES_ROOT)/flow/scripts/spare_power.tcl > $(SPARES_DIR)/power_slice.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/power_slice.log; exit 1; }
	@grep "^spare power" $(SPARES_DIR)/power_slice.log
	LAYOUT_LEFS="$(SPARES_TECH_LEF) $(TOP_LEFS)" LAYOUT_DEF=$(TOP_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  CORNER_LIBS="$(SPARES_POWER_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_typical.lib" \
	  POWER_SDC=$(SPARES_ROOT)/constraints/ipe_top_func.sdc POWER_VOLTAGE=0.7 POWER_REPORT=$(SPARES_DIR)/power_top.rpt \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(SPARES_ROOT)/flow/scripts/spare_power.tcl > $(SPARES_DIR)/power_top.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/power_top.log; exit 1; }
	@grep "^spare power" $(SPARES_DIR)/power_top.log
