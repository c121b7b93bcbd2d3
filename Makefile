# igualada-ipe build

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff_runs

.DEFAULT_GOAL := help

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include flow/spares.mk
include flow/spare_eco.mk
include tools/flat_timing.mk
include flow/check.mk
include model/model.mk
include tools/report.mk
include tools/views.mk
include eco/eco.mk
include tools/eco.mk

.PHONY: help layouts bench bench-slice bench-top bench-eco early early-slice early-top ci signoff signoff-slice signoff-top signoff-eco

help:
	@echo "targets: libs synth-slice synth-top place-slice place-top route-slice bench early model ci signoff views spare-eco-trial eco"

# function checks of the sign-off command, one output folder a level
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/ipe_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_slice

bench-top:
	$(SIGNOFF) run signoff/ipe_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_top

# the release 2.1 change's function checks, on the patched copy of the RTL and bench
bench-eco: eco-src
	$(SIGNOFF) run signoff/ipe_top_eco2.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_eco

# constraints and taps on the placed layouts
early: early-slice early-top

early-slice:
	$(SIGNOFF) run signoff/ipe_slice.toml --early $(SLICE_RESULTS)/6_final.def --out $(SIGNOFF_OUT)/early_slice

early-top:
	$(SIGNOFF) run signoff/ipe_top.toml --early $(TOP_RESULTS)/6_final.def --out $(SIGNOFF_OUT)/early_top

# both levels from RTL to GDS, the slice's views before the top
layouts:
	$(MAKE) libs synth-slice synth-top check-cells
	$(MAKE) floorplan-slice place-slice gds-slice views-slice
	$(MAKE) floorplan-top place-top cts-top grt-top route-top eco-top gds-top
	python3 flow/bumps.py $(TOP_RESULTS)/6_final.def signoff/ipe_top_bumps.toml

# every landing: models, function, synthesis, layout, early sign-off, equivalence,
# then the release 2.1 change on the routed top and its equivalence
ci:
	$(MAKE) model-test
	$(MAKE) libs test-check-cells test-check-flow test-check-spares test-compare-layers
	$(MAKE) bench bench-eco
	$(MAKE) layouts
	$(MAKE) test-project-checks
	$(MAKE) check-floorplan-bad check-floorplan-slice check-floorplan-top
	$(MAKE) check-spares
	$(MAKE) check-flow
	$(MAKE) early
	$(MAKE) equiv-final
	$(MAKE) eco check-flow-eco eco-check-floorplan eco-check-spares
	$(MAKE) eco-equiv
	@echo "ci: all steps passed"

# rebuild both levels, sign each off whole, then the project's own checks, the
# floorplan check and the spare check; then the release 2.1 change on the rebuilt
# top, its sign-off and the same checks on it
signoff:
	$(MAKE) layouts
	$(MAKE) equiv-final
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) project-checks CHECK_SLICE_NETLIST=build/pnr/ipe_slice/final_netlist.v CHECK_TOP_NETLIST=build/pnr/ipe_top/final_netlist.v
	$(MAKE) flat-timing
	$(MAKE) clock-tree-report
	$(MAKE) check-floorplan-slice check-floorplan-top
	$(MAKE) check-spares spare-power
	$(MAKE) eco eco-equiv
	$(MAKE) signoff-eco
	$(MAKE) eco-checks eco-check-floorplan eco-check-spares

# whole runs write to build/signoff, where the top finds the slice's verdict
signoff-slice:
	$(SIGNOFF) run signoff/ipe_slice.toml

signoff-top:
	$(SIGNOFF) run signoff/ipe_top.toml

signoff-eco:
	$(SIGNOFF) run signoff/ipe_top_eco2.toml
