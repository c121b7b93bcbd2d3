# First functional ECO of the top: synthesis by gatesyn, the layout edit by laypnr

ECO_SYNTH := $(ECO_DIR)/synth
ECO_VARIANT := eco1
ECO_RESULTS := $(TOP_WORK)/results/asap7/ipe_top/$(ECO_VARIANT)
ECO_LOGS := $(TOP_WORK)/logs/asap7/ipe_top/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 10

.PHONY: eco synth-eco eco-layout eco-finish eco-netlist

eco: synth-eco eco-layout eco-finish eco-netlist

synth-eco: $(ECO_SYNTH)/synth.v

# Synthesize the patched RTL with the release 1.0 script and settings
$(ECO_SYNTH)/synth.v: $(ECO_SRC)/patched.txt $(REMOVED_CELLS) tools/synth.tcl constraints/ipe_top_func.sdc
	@mkdir -p $(ECO_SYNTH)
	@echo "synth-eco: ipe_top from $(ECO_SRC)/rtl, log in $(ECO_SYNTH)/synth.log"
	@gatesyn --run-record $(ECO_SYNTH)/run.txt tools/synth.tcl ipe_top $(ECO_SYNTH) "$(SYNTH_VTS)" $(ECO_SRC)/rtl \
		> $(ECO_SYNTH)/synth.log 2>&1; status=$$?; \
		grep -iE "FLOW-04|synth:|error" $(ECO_SYNTH)/synth.log; exit $$status
	python3 scripts/check_cells.py --removed $(REMOVED_CELLS) $@ || { rm -f $@; exit 1; }

# The new netlist with the scan connections of the release 1.0 layout
$(ECO_DIR)/eco_netlist.v: $(ECO_SYNTH)/synth.v $(TOP_RESULTS)/6_final.v scripts/eco_scan_netlist.py
	python3 scripts/eco_scan_netlist.py --layout $(TOP_RESULTS)/6_final.v --synth $(ECO_SYNTH)/synth.v --out $@

eco-layout: $(ECO_RESULTS)/6_1_fill.odb

# Take the routed release 1.0 top onto the new netlist, place, repair and route
# the change, and fill
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/eco_netlist.v $(TOP_RESULTS)/6_final.odb tools/top_eco1.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_IN=$(TOP_RESULTS)/6_final.odb ECO_OUT=$@.tmp ECO_NETLIST=$(ECO_DIR)/eco_netlist.v \
	  ECO_SPEF=$(ECO_RESULTS)/6_1_fill.spef ECO_DRC=$(ECO_DIR)/eco_route_drc.rpt PLATFORM_DIR=$(PNR_PLATFORM) \
	  FUNC_SDC=$(PNR_ROOT)/constraints/ipe_top_func.sdc SHIFT_SDC=$(PNR_ROOT)/constraints/ipe_top_shift.sdc \
	  SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_slow.lib" \
	  FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_DONT_USE="$(PNR_DONT_USE)" \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/tools/top_eco1.tcl > $(ECO_DIR)/eco_layout.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_layout.log; exit 1; }
	grep -E "^eco1: (before|after|[0-9]+ (cells|router))|ECO-00(20|22|23|33)|GRT-9010" $(ECO_DIR)/eco_layout.log
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $@.tmp $@

.PHONY: check-flow-eco

# Hold the routed ECO to the pending list, as the levels' stages are
check-flow-eco:
	$(call flow_report,$(ECO_DIR),$(ECO_RESULTS),6_1_fill,SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_slow.lib" FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib")
	@test -f $(ECO_DIR)/eco_route_drc.rpt || { echo "check-flow: FAIL $(ECO_DIR)/eco_route_drc.rpt is missing"; exit 1; }
	python3 scripts/check_flow.py $(ECO_DIR)/flow_report.json --level ipe_top_eco1 \
	  --drc $$(grep -c "violation type" $(ECO_DIR)/eco_route_drc.rpt)

# Final report, DEF, netlist, parasitics and GDS of the ECO, by the flow's own finish steps
eco-finish: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_ROOT)/flow/ipe_top/config.mk \
	  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	  SYNTH_NETLIST_FILES=$(ECO_DIR)/eco_netlist.v SDC_FILE=$(TOP_SDC) \
	  IPE_FLOORPLAN=$(TOP_WORK)/floorplan.tcl SLICE_VIEWS=$(SLICE_RESULTS) \
	  DIE_AREA="$$(sed -n 's/^DIE_AREA = //p' $(TOP_WORK)/floorplan.mk)" \
	  CORE_AREA="$$(sed -n 's/^CORE_AREA = //p' $(TOP_WORK)/floorplan.mk)" \
	  DONT_USE_CELLS="$(PNR_DONT_USE)" \
	  do-6_report do-gds

# Netlist of an ECO stage without the physical cells
ECO_NETLIST_STAGE ?= 6_final
ECO_NETLIST_OUT ?= $(ECO_DIR)/final_netlist.v

eco-netlist:
	LAYOUT_ODB=$(ECO_RESULTS)/$(ECO_NETLIST_STAGE).odb LAYOUT_NETLIST=$(ECO_NETLIST_OUT) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_netlist.tcl > $(ECO_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/write_netlist.log; exit 1; }

.PHONY: eco-equiv eco-checks eco-project-checks eco-flat-timing eco-clock-tree-report

# Prove the ECO's netlist equal to the patched RTL
ECO_EQUIV_NETLIST ?= $(ECO_DIR)/final_netlist.v

eco-equiv:
	EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_SYNTH=$(ECO_SYNTH) EQUIV_WORK=$(ECO_DIR)/equiv \
	  tools/equiv.sh ipe_top $(ECO_EQUIV_NETLIST)

# The project's own checks on the ECO's netlist and layout, with the unchanged slice
eco-checks: eco-project-checks eco-flat-timing eco-clock-tree-report

eco-project-checks:
	python3 scripts/check_cells.py --removed $(REMOVED_CELLS) $(ECO_DIR)/final_netlist.v
	XPROP_PACKAGE=$(abspath $(ECO_SRC))/rtl/ipe_pkg.sv XPROP_BENCH=$(abspath $(ECO_SRC))/tb/xprop_tb.sv \
	  $(MAKE) project-checks CHECKS_DIR=$(abspath $(ECO_DIR))/checks XPROP_RTL=$(abspath $(ECO_SRC))/rtl \
	  CHECK_SLICE_NETLIST=$(abspath build/pnr/ipe_slice/final_netlist.v) CHECK_TOP_NETLIST=$(abspath $(ECO_DIR))/final_netlist.v

eco-flat-timing:
	$(MAKE) flat-timing FLAT_DIR=$(abspath $(ECO_DIR))/flat_timing \
	  FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef

eco-clock-tree-report:
	$(MAKE) clock-tree-report CLOCK_TREE_DIR=$(abspath $(ECO_DIR))/clock_tree CLOCK_TREE_RESULTS_top=$(ECO_RESULTS) \
	  CLOCK_TREE_SESSIONS="$(foreach mode,func shift,$(foreach corner,SS TT FF,top-$(mode)-$(corner)))"
