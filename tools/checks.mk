# Project sign-off checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR := $(CHECKS_ROOT)/build/checks
CHECK_SLICE_NETLIST ?= $(CHECKS_ROOT)/build/synth/ipe_slice/synth.v
CHECK_TOP_NETLIST ?= $(CHECKS_ROOT)/build/synth/ipe_top/synth.v
CASES := $(CHECKS_ROOT)/tests/cases

.PHONY: check-vt count-instances xprop xprop-rtl xprop-netlist scan-chains scan-chains-slice scan-chains-top \
	test-check-vt test-count-instances test-xprop test-scan-chains project-checks test-project-checks

project-checks: check-vt count-instances xprop scan-chains

test-project-checks: test-check-vt test-count-instances test-xprop test-scan-chains test-flat-timing test-clock-tree-report

check-vt:
	python3 $(CHECKS_ROOT)/scripts/check_vt_mix.py $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)

count-instances:
	python3 $(CHECKS_ROOT)/scripts/count_instances.py --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST) \
	  --top-def $(TOP_RESULTS)/6_final.def --slice-def $(SLICE_RESULTS)/6_final.def

xprop: xprop-rtl xprop-netlist

XPROP_RTL ?= $(CHECKS_ROOT)/rtl

xprop-rtl:
	$(CHECKS_ROOT)/tools/xprop.sh rtl $(XPROP_RTL) $(CHECKS_DIR)/xprop_rtl

xprop-netlist:
	$(CHECKS_ROOT)/tools/xprop.sh netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECKS_DIR)/xprop_netlist

scan-chains: scan-chains-slice scan-chains-top

# Trace the slice chains, then shift a pattern through each of them
scan-chains-slice:
	python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(CHECK_SLICE_NETLIST) ipe_slice \
	  --clock clk --set scan_en=1 --set rst_n=1 \
	  --testbench $(CHECKS_DIR)/scan_slice/scan_shift_tb.sv
	$(CHECKS_ROOT)/tools/scan_sim.sh $(CHECKS_DIR)/scan_slice/scan_shift_tb.sv $(CHECK_SLICE_NETLIST)

# The top's chains lead into the four slices' chains, so the slice netlist is simulated too
scan-chains-top:
	python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(CHECK_TOP_NETLIST) ipe_top \
	  --block ipe_slice=$(CHECK_SLICE_NETLIST) --clock scan_clk \
	  --set scan_mode=1 --set scan_en=1 --set rst_n=1 --set axi_rst_n=1 \
	  --testbench $(CHECKS_DIR)/scan_top/scan_shift_tb.sv
	$(CHECKS_ROOT)/tools/scan_sim.sh $(CHECKS_DIR)/scan_top/scan_shift_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# $(1) name, $(2) command that must fail, $(3) text the failure must print
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): running the check on its bad input"
	@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	  cat $(CHECKS_DIR)/$(1).log; echo "$(1): FAIL, the bad input passed"; exit 1; fi
	@cat $(CHECKS_DIR)/$(1).log
	@grep -q "$(3)" $(CHECKS_DIR)/$(1).log || { echo "$(1): FAIL, no line with '$(3)'"; exit 1; }
	@echo "$(1): PASS, the bad input was rejected"
endef

test-check-vt:
	$(call expect_failure,test-check-vt,python3 $(CHECKS_ROOT)/scripts/check_vt_mix.py $(CASES)/vt_mix_bad.v,SLVT 60.00% is above 32%)

test-count-instances:
	$(call expect_failure,test-count-instances,python3 $(CHECKS_ROOT)/scripts/count_instances.py \
	  --top $(CASES)/count_bad_top.v --slice $(CASES)/count_bad_slice.v,49 macros where 50 are required)

# Remove the reset of the AXI read-valid register in a copy of the RTL
test-xprop:
	rm -rf $(CHECKS_DIR)/xprop_bad
	mkdir -p $(CHECKS_DIR)/xprop_bad
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_DIR)/xprop_bad/rtl
	patch -s -p1 -d $(CHECKS_DIR)/xprop_bad < $(CASES)/xprop_rvalid_no_reset.patch
	$(call expect_failure,test-xprop,$(CHECKS_ROOT)/tools/xprop.sh rtl $(CHECKS_DIR)/xprop_bad/rtl \
	  $(CHECKS_DIR)/xprop_bad,s_axi_rvalid is x)

# The good pair and the chains led into a block's chains must shift, the cut chain
# must fail the trace, the chains of 1 to 5 flops at the ports must fail their
# balance and the flop held out of shift mode must fail the simulation
test-scan-chains:
	python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(CASES)/scan_chain_good.v scan_pair \
	  --set scan_en=1 --testbench $(CHECKS_DIR)/scan_good/scan_shift_tb.sv
	$(CHECKS_ROOT)/tools/scan_sim.sh $(CHECKS_DIR)/scan_good/scan_shift_tb.sv $(CASES)/scan_chain_good.v
	python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(CASES)/scan_chain_segments.v scan_top \
	  --block scan_block=$(CASES)/scan_chain_segments.v --set scan_en=1 \
	  --testbench $(CHECKS_DIR)/scan_segments/scan_shift_tb.sv
	$(CHECKS_ROOT)/tools/scan_sim.sh $(CHECKS_DIR)/scan_segments/scan_shift_tb.sv $(CASES)/scan_chain_segments.v
	$(call expect_failure,test-scan-chains-unbalanced,python3 $(CHECKS_ROOT)/scripts/scan_chains.py \
	  $(CASES)/scan_chain_unbalanced.v scan_top --block scan_block=$(CASES)/scan_chain_unbalanced.v,chains at the ports hold 1 to 5 flops)
	$(call expect_failure,test-scan-chains-broken,python3 $(CHECKS_ROOT)/scripts/scan_chains.py \
	  $(CASES)/scan_chain_broken.v scan_pair,chain scan_in\[1\] broken after u_third.q_reg\[0\])
	python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(CASES)/scan_chain_no_enable.v scan_pair \
	  --set scan_en=1 --testbench $(CHECKS_DIR)/scan_no_enable/scan_shift_tb.sv
	$(call expect_failure,test-scan-chains-no-enable,$(CHECKS_ROOT)/tools/scan_sim.sh \
	  $(CHECKS_DIR)/scan_no_enable/scan_shift_tb.sv $(CASES)/scan_chain_no_enable.v,scan_sim: FAIL)

# Clock tree of each level, one laypnr session a corner and mode
CLOCK_TREE_DIR := $(CHECKS_ROOT)/build/clock_tree
CLOCK_TREE_SESSIONS := $(foreach level,slice top,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(level)-$(mode)-$(corner))))
CLOCK_TREE_SKEW_PS ?= core_clk 30 axi_clk 30
CLOCK_TREE_GATED_MACRO_PS_slice ?= 20
CLOCK_TREE_RESULTS_slice = $(SLICE_RESULTS)
CLOCK_TREE_RESULTS_top = $(TOP_RESULTS)
CLOCK_TREE_CLOCKS_slice_func = core_clk
CLOCK_TREE_CLOCKS_slice_shift = scan_clk
CLOCK_TREE_CLOCKS_top_func = core_clk axi_clk
CLOCK_TREE_CLOCKS_top_shift = scan_clk
CLOCK_TREE_CELLS_SS = $(SLOW_CELL_LIBS)
CLOCK_TREE_CELLS_TT = $(TYPICAL_CELL_LIBS)
CLOCK_TREE_CELLS_FF = $(FAST_CELL_LIBS)
CLOCK_TREE_VIEW_SS = slow
CLOCK_TREE_VIEW_TT = typical
CLOCK_TREE_VIEW_FF = fast
clock_tree_macros = $(if $(filter top,$(1)),$(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_$(CLOCK_TREE_VIEW_$(2)).lib,$(SLICE_RAMS))

# $(1) slice or top, $(2) mode, $(3) corner, $(4) constraints, $(5) report, $(6) more settings
define clock_tree_run
LAYOUT_ODB=$(CLOCK_TREE_RESULTS_$(1))/6_final.odb LAYOUT_SPEF=$(CLOCK_TREE_RESULTS_$(1))/6_final.spef LAYOUT_SDC=$(4) \
  CORNER_LIBS="$(CLOCK_TREE_CELLS_$(3)) $(call clock_tree_macros,$(1),$(3))" \
  CLOCK_TREE_LEVEL=ipe_$(1) CLOCK_TREE_MODE=$(2) CLOCK_TREE_CORNER=$(3) CLOCK_TREE_CLOCKS="$(CLOCK_TREE_CLOCKS_$(1)_$(2))" \
  CLOCK_TREE_SKEW_PS="$(CLOCK_TREE_SKEW_PS)" CLOCK_TREE_GATED_MACRO_PS=$(CLOCK_TREE_GATED_MACRO_PS_$(1)) \
  CLOCK_TREE_REPORT=$(5) $(6) \
  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(CHECKS_ROOT)/flow/scripts/clock_tree_report.tcl
endef

.PHONY: clock-tree-report test-clock-tree-report $(addprefix clock-tree-session-,$(CLOCK_TREE_SESSIONS))

# Keep each session's exit code and go on, so that the summary sees every session
$(addprefix clock-tree-session-,$(CLOCK_TREE_SESSIONS)): clock-tree-session-%:
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(CLOCK_TREE_DIR)/$*.rpt $(CLOCK_TREE_DIR)/$*.exit $(CLOCK_TREE_DIR)/$*.time
	@echo "clock tree: session $*"
	@start=$$(date +%s); \
	  $(call clock_tree_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(CHECKS_ROOT)/constraints/ipe_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).sdc,$(CLOCK_TREE_DIR)/$*.rpt) \
	  > $(CLOCK_TREE_DIR)/$*.log 2>&1; \
	  echo $$? > $(CLOCK_TREE_DIR)/$*.exit; \
	  echo "$$(( $$(date +%s) - start ))" > $(CLOCK_TREE_DIR)/$*.time
	@grep -E "^clock tree: (clock|FAIL)" $(CLOCK_TREE_DIR)/$*.log || true

# Table every clock of every session, and fail on a miss or a session without figures
clock-tree-report: $(addprefix clock-tree-session-,$(CLOCK_TREE_SESSIONS))
	@{ printf "%-10s%-7s%-7s%-10s%7s%9s%9s%9s%8s%8s%8s%8s  %s\n" level mode corner clock sinks \
	    "min ps" "mean ps" "max ps" "skew" limit slew limit result; \
	  for session in $(CLOCK_TREE_SESSIONS); do \
	    report=$(CLOCK_TREE_DIR)/$$session.rpt; \
	    code=$$(cat $(CLOCK_TREE_DIR)/$$session.exit 2>/dev/null); \
	    if ! tail -1 $$report 2>/dev/null | grep -qE "^result (PASS|FAIL)$$"; then \
	      echo "$$session FAIL, no session output, exit code $${code:-missing}"; continue; fi; \
	    awk -v session=$$session -v code="$$code" ' \
	      /^clock / { number = "^[0-9]+([.][0-9]+)?$$"; \
	        if (NF != 20 || $$7 !~ number || $$9 !~ number || $$10 !~ number || $$11 !~ number || $$13 !~ number || \
	            $$15 !~ number || $$17 !~ number || ($$19 !~ number && $$19 != "none")) { \
	          print session " FAIL, figures not understood: " $$0; next } \
	        printf "%-10s%-7s%-7s%-10s%7s%9s%9s%9s%8s%8s%8s%8s  %s\n", $$2, $$4, $$3, $$5, $$7, $$9, $$10, $$11, \
	          $$13, $$15, $$17, $$19, $$20; clocks++ } \
	      /^miss / { sub(/^miss /, ""); print "  " session " FAIL, " $$0 } \
	      /^result / { result = $$2 } \
	      END { if (result == "PASS" && (code != "0" || clocks == 0)) print session " FAIL, exit code " code }' $$report; \
	  done; } > $(CLOCK_TREE_DIR)/summary.txt
	@cat $(CLOCK_TREE_DIR)/summary.txt
	@if grep -q FAIL $(CLOCK_TREE_DIR)/summary.txt; then echo "clock tree report: FAIL"; exit 1; fi
	@echo "clock tree report: PASS, $(words $(CLOCK_TREE_SESSIONS)) sessions"

# Rename the core clock in one copy of the slice's constraints and limit its
# clock path slew in another, then tighten the skew limit on the real ones
test-clock-tree-report: CHECKS_DIR = $(CLOCK_TREE_DIR)/test
test-clock-tree-report:
	@mkdir -p $(CLOCK_TREE_DIR)/test
	sed 's/core_clk/renamed_clk/g' $(CHECKS_ROOT)/constraints/ipe_slice_func.sdc > $(CLOCK_TREE_DIR)/test/renamed_clock.sdc
	cp $(CHECKS_ROOT)/constraints/ipe_slice_func.sdc $(CLOCK_TREE_DIR)/test/slew_limit.sdc
	echo "set_max_transition -clock_path 10 [get_clocks core_clk]" >> $(CLOCK_TREE_DIR)/test/slew_limit.sdc
	$(call expect_failure,test-clock-tree-renamed,$(call clock_tree_run,slice,func,SS,$(CLOCK_TREE_DIR)/test/renamed_clock.sdc,$(CLOCK_TREE_DIR)/test/renamed_clock.rpt),core_clk is not defined)
	$(call expect_failure,test-clock-tree-slew,$(call clock_tree_run,slice,func,SS,$(CLOCK_TREE_DIR)/test/slew_limit.sdc,$(CLOCK_TREE_DIR)/test/slew_limit.rpt),core_clk clock slew .* is above 10.0 ps)
	$(call expect_failure,test-clock-tree-skew,$(call clock_tree_run,slice,func,SS,$(CHECKS_ROOT)/constraints/ipe_slice_func.sdc,$(CLOCK_TREE_DIR)/test/tight_skew.rpt,CLOCK_TREE_SKEW_PERCENT=0.1),core_clk skew .* is above 0.7 ps)
	$(call expect_failure,test-clock-tree-gated-macro,$(call clock_tree_run,slice,func,SS,$(CHECKS_ROOT)/constraints/ipe_slice_func.sdc,$(CLOCK_TREE_DIR)/test/tight_gated_macro.rpt,CLOCK_TREE_GATED_MACRO_PS=0.01),core_clk gated macro clock pin .* limit 0.0 ps)

# Clock arrival, enable, input and read-data slack at every macro of a routed
# level, one corner a session, read before a macro's clock is gated
MACRO_GATE_DIR := $(CHECKS_ROOT)/build/macro_gate_estimate

# $(1) level, $(2) corner
define macro_gate_estimate_run
	@mkdir -p $(MACRO_GATE_DIR)
	ESTIMATE_CORNER=$(2) ESTIMATE_DESIGN=ipe_$(1) \
	  ESTIMATE_LIBS="$(CLOCK_TREE_CELLS_$(2)) $(if $(filter top,$(1)),$(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_$(CLOCK_TREE_VIEW_$(2)).lib,$(SLICE_RAMS))" \
	  ESTIMATE_NETLIST=$(CLOCK_TREE_RESULTS_$(1))/6_final.v ESTIMATE_SPEF=$(CLOCK_TREE_RESULTS_$(1))/6_final.spef \
	  ESTIMATE_SDC=$(CHECKS_ROOT)/constraints/ipe_$(1)_func.sdc ESTIMATE_OUTPUT=$(MACRO_GATE_DIR)/$(1)_$(2).txt \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(CHECKS_ROOT)/flow/scripts/macro_gate_estimate.tcl \
	  > $(MACRO_GATE_DIR)/$(1)_$(2).log 2>&1 || { tail -5 $(MACRO_GATE_DIR)/$(1)_$(2).log; exit 1; }
	@cat $(MACRO_GATE_DIR)/$(1)_$(2).txt
endef

.PHONY: macro-gate-estimate
macro-gate-estimate:
	$(call macro_gate_estimate_run,slice,SS)
	$(call macro_gate_estimate_run,slice,FF)
	$(call macro_gate_estimate_run,top,SS)
	$(call macro_gate_estimate_run,top,FF)
