# Flow stage reports for the CI gate

SLICE_REPORT_STAGE ?= 6_final
TOP_REPORT_STAGE ?= 6_final

# $(1) work folder, $(2) results folder, $(3) stage file, $(4) libraries
define flow_report
	@LAYOUT_ODB=$(2)/$(3).odb LAYOUT_SDC=$(2)/$(3).sdc PLATFORM_DIR=$(PNR_PLATFORM) \
	  LAYOUT_STAGE=$(if $(filter 5_route 6_1_fill 6_final,$(3)),route,place) REPORT_JSON=$(1)/flow_report.json $(4) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/flow_report.tcl > $(1)/flow_report.log 2>&1
	@grep "^flow report" $(1)/flow_report.log
endef

# $(1) work folder, $(2) level, $(3) stage file
define flow_gate
	@if [ -n "$(filter 5_route 6_final,$(3))" ]; then \
	  report=$(1)/reports/asap7/$(2)/base/5_route_drc.rpt; \
	  test -f $$report || { echo "check-flow: FAIL $$report is missing"; exit 1; }; \
	  drc=$$(grep -c "violation type" $$report); \
	  python3 scripts/check_flow.py $(1)/flow_report.json --level $(2) --drc $$drc; \
	else \
	  python3 scripts/check_flow.py $(1)/flow_report.json --level $(2); \
	fi
endef

.PHONY: flow-report-slice flow-report-top check-flow check-flow-slice check-flow-top test-check-flow

flow-report-slice:
	$(call flow_report,$(SLICE_WORK),$(SLICE_RESULTS),$(SLICE_REPORT_STAGE),SLOW_LIBS="$(SLOW_CELL_LIBS) $(SLICE_RAMS)" FAST_LIBS="$(FAST_CELL_LIBS) $(SLICE_RAMS)")

flow-report-top:
	$(call flow_report,$(TOP_WORK),$(TOP_RESULTS),$(TOP_REPORT_STAGE),SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_slow.lib" FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib")

check-flow: check-flow-slice check-flow-top

check-flow-slice: flow-report-slice
	$(call flow_gate,$(SLICE_WORK),ipe_slice,$(SLICE_REPORT_STAGE))

check-flow-top: flow-report-top
	$(call flow_gate,$(TOP_WORK),ipe_top,$(TOP_REPORT_STAGE))

# The gate must reject a report with unlisted slack, an illegal placement and unrouted nets,
# and router markers unless the project's row LEVEL_router_markers lists them
test-check-flow:
	@if python3 scripts/check_flow.py tests/cases/flow_report_bad.json --level ipe_slice \
	  --pending tests/cases/pending_empty --drc 0; then \
	  echo "test-check-flow: FAIL, the bad report passed"; exit 1; \
	else \
	  echo "test-check-flow: PASS, the bad report was rejected"; \
	fi
	@if python3 scripts/check_flow.py tests/cases/flow_report_markers.json --level ipe_top \
	  --pending tests/cases/pending_empty --drc 1; then \
	  echo "test-check-flow: FAIL, an unlisted router marker passed"; exit 1; \
	else \
	  echo "test-check-flow: PASS, the unlisted router marker was rejected"; \
	fi
	python3 scripts/check_flow.py tests/cases/flow_report_markers.json --level ipe_top \
	  --pending tests/cases/pending_markers --drc 1

# Prove the last netlist of each level's flow equal to the RTL
.PHONY: equiv-final equiv-final-slice equiv-final-top

equiv-final: equiv-final-slice equiv-final-top

equiv-final-slice:
	@LAYOUT_ODB=$(SLICE_RESULTS)/$(SLICE_REPORT_STAGE).odb LAYOUT_NETLIST=$(SLICE_WORK)/final_netlist.v \
	  $(PNR_EXE) -exit $(PNR_ROOT)/flow/scripts/write_netlist.tcl > $(SLICE_WORK)/write_netlist.log 2>&1
	tools/equiv.sh ipe_slice build/pnr/ipe_slice/final_netlist.v

equiv-final-top:
	@LAYOUT_ODB=$(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb LAYOUT_NETLIST=$(TOP_WORK)/final_netlist.v \
	  $(PNR_EXE) -exit $(PNR_ROOT)/flow/scripts/write_netlist.tcl > $(TOP_WORK)/write_netlist.log 2>&1
	tools/equiv.sh ipe_top build/pnr/ipe_top/final_netlist.v
