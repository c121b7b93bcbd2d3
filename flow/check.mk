# Floorplan and scan checks

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELLS = $(foreach vt,L R SL,$(CHECK_PLATFORM)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLICE = $(CHECK_ROOT)/build/pnr/ipe_slice/results/asap7/ipe_slice/base
CHECK_TOP = $(CHECK_ROOT)/build/pnr/ipe_top/results/asap7/ipe_top/base
CHECK_SLICE_LEFS = $(CHECK_CELLS) $(CHECK_PLATFORM)/fakeram_256x64.lef $(CHECK_PLATFORM)/fakeram_256x128.lef
CHECK_TOP_LEFS = $(CHECK_CELLS) $(CHECK_PLATFORM)/fakeregfile_128x64.lef $(CHECK_SLICE)/ipe_slice.lef

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad

check-floorplan: check-floorplan-bad check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	python3 $(CHECK_ROOT)/scripts/check_floorplan.py slice --stage floorplan --def $(CHECK_SLICE)/2_floorplan.def \
	  --config $(CHECK_ROOT)/flow/ipe_slice/config.mk --lef $(CHECK_SLICE_LEFS)
	python3 $(CHECK_ROOT)/scripts/check_floorplan.py slice --stage placed --def $(CHECK_SLICE)/3_place.def \
	  --config $(CHECK_ROOT)/flow/ipe_slice/config.mk --lef $(CHECK_SLICE_LEFS)

check-floorplan-top:
	python3 $(CHECK_ROOT)/scripts/check_floorplan.py top --stage floorplan --def $(CHECK_TOP)/2_floorplan.def \
	  --config $(CHECK_ROOT)/flow/ipe_top/config.mk --lef $(CHECK_TOP_LEFS)
	python3 $(CHECK_ROOT)/scripts/check_floorplan.py top --stage placed --def $(CHECK_TOP)/3_place.def \
	  --config $(CHECK_ROOT)/flow/ipe_top/config.mk --lef $(CHECK_TOP_LEFS) --slice-def $(CHECK_SLICE)/6_final.def

# Each bad layout must fail: the slice has a mirrored macro facing the wrong way, a pin off the
# north edge, M7 pins and settings and no chains; the top has a row in the keep-out and misses
# three of its routing blockages. A placed top whose chains lead into a slice's chains holds 1 to
# 3 flops at its ports. The top's floorplan must stop when its spare clusters carry 250 flops
# each, more than the chains at its ports hold.
check-floorplan-bad:
	@mkdir -p $(CHECK_ROOT)/build/checks
	@if python3 $(CHECK_ROOT)/scripts/check_floorplan.py slice --stage placed \
	  --def $(CHECK_ROOT)/tests/cases/floorplan_bad/slice.def \
	  --config $(CHECK_ROOT)/tests/cases/floorplan_bad/config.mk --lef $(CHECK_SLICE_LEFS) \
	  > $(CHECK_ROOT)/build/checks/floorplan_bad_slice.log 2>&1; then \
	  cat $(CHECK_ROOT)/build/checks/floorplan_bad_slice.log; echo "check-floorplan-bad: the bad slice passed"; exit 1; \
	fi
	@cat $(CHECK_ROOT)/build/checks/floorplan_bad_slice.log
	@grep -q "^FAIL: 2 macros oriented" $(CHECK_ROOT)/build/checks/floorplan_bad_slice.log
	@grep -q "^FAIL: MAX_ROUTING_LAYER M7, required M6" $(CHECK_ROOT)/build/checks/floorplan_bad_slice.log
	@echo "check-floorplan-bad: the bad slice failed on its planted faults"
	@if python3 $(CHECK_ROOT)/scripts/check_floorplan.py top --stage floorplan \
	  --def $(CHECK_ROOT)/tests/cases/floorplan_bad/top.def \
	  --config $(CHECK_ROOT)/tests/cases/floorplan_bad/top_config.mk --lef $(CHECK_TOP_LEFS) \
	  > $(CHECK_ROOT)/build/checks/floorplan_bad_top.log 2>&1; then \
	  cat $(CHECK_ROOT)/build/checks/floorplan_bad_top.log; echo "check-floorplan-bad: the bad top passed"; exit 1; \
	fi
	@cat $(CHECK_ROOT)/build/checks/floorplan_bad_top.log
	@grep -q "^FAIL: no row in the keep-out" $(CHECK_ROOT)/build/checks/floorplan_bad_top.log
	@grep -q "^FAIL: routing blockages" $(CHECK_ROOT)/build/checks/floorplan_bad_top.log
	@echo "check-floorplan-bad: the bad top failed on its planted faults"
	@if python3 $(CHECK_ROOT)/scripts/check_floorplan.py top --stage placed \
	  --def $(CHECK_ROOT)/tests/cases/floorplan_bad/chains_top.def \
	  --config $(CHECK_ROOT)/tests/cases/floorplan_bad/top_config.mk --lef $(CHECK_TOP_LEFS) \
	  --slice-def $(CHECK_ROOT)/tests/cases/floorplan_bad/chains_slice.def \
	  > $(CHECK_ROOT)/build/checks/floorplan_bad_chains.log 2>&1; then \
	  cat $(CHECK_ROOT)/build/checks/floorplan_bad_chains.log; echo "check-floorplan-bad: the unbalanced chains passed"; exit 1; \
	fi
	@cat $(CHECK_ROOT)/build/checks/floorplan_bad_chains.log
	@grep -q "^FAIL: chains balanced at the ports, 1 to 3 flops" $(CHECK_ROOT)/build/checks/floorplan_bad_chains.log
	@echo "check-floorplan-bad: the top's chains failed on their lengths at the ports"
	@sed 's/^set ::ipe_spare_flops(light) 1$$/set ::ipe_spare_flops(light) 250/' $(CHECK_ROOT)/flow/scripts/spare_cells.tcl \
	  > $(CHECK_ROOT)/build/checks/spare_cells_many_flops.tcl
	@grep -q "^set ::ipe_spare_flops(light) 250$$" $(CHECK_ROOT)/build/checks/spare_cells_many_flops.tcl
	@if python3 $(CHECK_ROOT)/flow/floorplan.py top --netlist $(CHECK_ROOT)/build/synth/ipe_top/synth.v \
	  --lef $(CHECK_TOP_LEFS) --slice-netlist $(CHECK_SLICE)/6_final.v --out $(CHECK_ROOT)/build/checks/floorplan_many_flops \
	  --spare-mix $(CHECK_ROOT)/build/checks/spare_cells_many_flops.tcl \
	  > $(CHECK_ROOT)/build/checks/floorplan_many_flops.log 2>&1; then \
	  cat $(CHECK_ROOT)/build/checks/floorplan_many_flops.log; echo "check-floorplan-bad: 250 spare flops a cluster passed"; exit 1; \
	fi
	@cat $(CHECK_ROOT)/build/checks/floorplan_many_flops.log
	@grep -q "spare flops, but the 56 chains at the ports have room for" $(CHECK_ROOT)/build/checks/floorplan_many_flops.log
	@echo "check-floorplan-bad: the top's floorplan stopped on spare flops beyond its chains"
