# Release 2.1 change of the top: synthesis of the patched RTL by gatesyn, the layout's finish by laypnr

ECO_SYNTH := $(ECO_DIR)/synth
ECO_PAIRS := eco/ipe_top_eco2_pairs.txt
ECO_HINTS := $(ECO_DIR)/hints

.PHONY: eco synth-eco eco-finish eco-netlist eco-equiv eco-checks eco-project-checks eco-flat-timing eco-clock-tree-report

# The change from a checkout whose release 2.0 layouts are built
eco: eco-src synth-eco eco-layout eco-finish eco-netlist eco-layers $(ECO_HINTS)/stages/ladder.txt

synth-eco: $(ECO_SYNTH)/synth.v

# Synthesize the patched RTL with the release 2.0 script and settings, for the
# sign-off's equivalence reference; the layout takes none of it
$(ECO_SYNTH)/synth.v: $(ECO_SRC)/patched.txt $(REMOVED_CELLS) tools/synth.tcl constraints/ipe_top_func.sdc
	@mkdir -p $(ECO_SYNTH)
	@echo "synth-eco: ipe_top from $(ECO_SRC)/rtl, log in $(ECO_SYNTH)/synth.log"
	@gatesyn --run-record $(ECO_SYNTH)/run.txt tools/synth.tcl ipe_top $(ECO_SYNTH) "$(SYNTH_VTS)" $(ECO_SRC)/rtl \
		> $(ECO_SYNTH)/synth.log 2>&1; status=$$?; \
		grep -iE "FLOW-04|synth:|error" $(ECO_SYNTH)/synth.log; exit $$status
	python3 scripts/check_cells.py --removed $(REMOVED_CELLS) $@ || { rm -f $@; exit 1; }

# Final report, DEF, netlist, parasitics and GDS of the change, by the flow's own finish steps
eco-finish: $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(TOP_WORK)/logs/asap7/ipe_top/$(ECO_VARIANT)
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_ROOT)/flow/ipe_top/config.mk \
	  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	  SYNTH_NETLIST_FILES=$(TOP_RESULTS)/1_2_yosys.v SDC_FILE=$(TOP_SDC) \
	  IPE_FLOORPLAN=$(TOP_WORK)/floorplan.tcl SLICE_VIEWS=$(SLICE_RESULTS) \
	  DIE_AREA="$$(sed -n 's/^DIE_AREA = //p' $(TOP_WORK)/floorplan.mk)" \
	  CORE_AREA="$$(sed -n 's/^CORE_AREA = //p' $(TOP_WORK)/floorplan.mk)" \
	  DONT_USE_CELLS="$(PNR_DONT_USE)" \
	  do-6_report do-gds

.PHONY: check-flow-eco

# Hold the change's routed layout to the pending list, as the levels' stages are
check-flow-eco:
	$(call flow_report,$(ECO_DIR),$(ECO_RESULTS),6_final,SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_slow.lib" FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib")
	@test -f $(ECO_LAYOUT_DIR)/route_drc.rpt || { echo "check-flow: FAIL $(ECO_LAYOUT_DIR)/route_drc.rpt is missing"; exit 1; }
	python3 scripts/check_flow.py $(ECO_DIR)/flow_report.json --level ipe_top_eco2 \
	  --drc $$(grep -c "violation type" $(ECO_LAYOUT_DIR)/route_drc.rpt)

# Netlist of the change's final layout without the physical cells
eco-netlist:
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_NETLIST=$(ECO_DIR)/final_netlist.v \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_netlist.tcl > $(ECO_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/write_netlist.log; exit 1; }

# The synthesis stages as eqcheck's hints, each new register's row naming the spare
# flop that holds it, since the spare keeps its own name and the search finds no
# relation between the registers without it

$(ECO_HINTS)/stages/ladder.txt: $(ECO_SYNTH)/synth.v $(ECO_PAIRS)
	rm -rf $(ECO_HINTS)
	mkdir -p $(ECO_HINTS)
	cp -r $(ECO_SYNTH)/stages $(ECO_HINTS)/stages
	awk 'FNR == NR { if ($$0 !~ /^#/ && NF == 2) { flop[$$1] = $$2 }; next } \
	  ($$1 in flop) && $$2 == "kept" { $$3 = flop[$$1]; done[$$1]++ } { print } \
	  END { for (register in flop) if (done[register] != 1) { print "eco hints: " register " is not a kept register of the stages" > "/dev/stderr"; exit 1 } }' \
	  OFS='\t' $(ECO_PAIRS) $(ECO_SYNTH)/stages/ladder.txt > $(ECO_HINTS)/stages/ladder.txt
	@grep -c "spare_c" $(ECO_HINTS)/stages/ladder.txt | sed 's/^/eco hints: spare flops paired: /'

# Prove the change's netlist equal to the patched RTL
eco-equiv: $(ECO_HINTS)/stages/ladder.txt
	EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_SYNTH=$(ECO_HINTS) EQUIV_WORK=$(ECO_DIR)/equiv \
	  tools/equiv.sh ipe_top $(ECO_DIR)/final_netlist.v

# The project's own checks on the change's netlist and layout, with the unchanged slice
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
