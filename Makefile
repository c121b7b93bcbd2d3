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
include flow/power.mk
include model/model.mk
include tools/report.mk
include tools/views.mk

.PHONY: help layouts bench bench-slice bench-top bench-vectors prove-copies early early-slice early-top ci signoff signoff-slice signoff-top

help:
	@echo "targets: libs synth-slice synth-top place-slice place-top route-slice bench early model ci signoff views spare-eco-trial"

# function checks of the sign-off command, one output folder a level
bench: bench-slice bench-top

# The bench reads its vectors from build/eco/src/tests/cases, where release 2.1
# made them, so copy the committed vectors there before any run of the bench
BENCH_VECTORS := build/eco/src/tests/cases

bench-vectors:
	mkdir -p $(BENCH_VECTORS)
	rm -f $(BENCH_VECTORS)/*
	cp tests/cases/directed_*.hex $(BENCH_VECTORS)/
	@ls $(BENCH_VECTORS) | sed 's/^/bench-vectors: /'

bench-slice: bench-vectors
	$(SIGNOFF) run signoff/ipe_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench_slice

bench-top: bench-vectors
	$(SIGNOFF) run signoff/ipe_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench_top

# The top's clock gates read copies of registers in other bands: prove each
# equal to its original in every cycle after reset
prove-copies:
	@mkdir -p build/formal
	yosys -q -l build/formal/top_copies.log -c tests/formal/top_copies.tcl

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
	$(MAKE) floorplan-top place-top cts-top grt-top route-top trim-top eco-top gds-top
	python3 flow/bumps.py $(TOP_RESULTS)/6_final.def signoff/ipe_top_bumps.toml

# every landing: models, function, synthesis, layout, early sign-off, equivalence
ci:
	$(MAKE) model-test
	$(MAKE) libs test-check-cells test-check-flow test-check-spares test-compare-layers test-power-breakdown
	$(MAKE) bench
	$(MAKE) prove-copies
	$(MAKE) layouts
	$(MAKE) test-project-checks
	$(MAKE) check-floorplan-bad check-floorplan-slice check-floorplan-top
	$(MAKE) check-spares
	$(MAKE) check-flow
	$(MAKE) early
	$(MAKE) equiv-final
	@echo "ci: all steps passed"

# rebuild both levels, sign each off whole, then the project's own checks, the
# floorplan check and the spare check
signoff:
	$(MAKE) layouts
	$(MAKE) equiv-final
	$(MAKE) prove-copies
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) project-checks CHECK_SLICE_NETLIST=build/pnr/ipe_slice/final_netlist.v CHECK_TOP_NETLIST=build/pnr/ipe_top/final_netlist.v
	$(MAKE) flat-timing
	$(MAKE) clock-tree-report
	$(MAKE) check-floorplan-slice check-floorplan-top
	$(MAKE) check-spares spare-power

# whole runs write to build/signoff, where the top finds the slice's verdict;
# SIGNOFF_TOP_ARGS=--record (or SIGNOFF_SLICE_ARGS) renews that level's rows of
# runs/signoff.csv after a change that moves its figures
SIGNOFF_SLICE_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_TOP_ARGS ?= $(SIGNOFF_ARGS)

signoff-slice: bench-vectors
	$(SIGNOFF) run signoff/ipe_slice.toml $(SIGNOFF_SLICE_ARGS)

signoff-top: bench-vectors
	$(SIGNOFF) run signoff/ipe_top.toml $(SIGNOFF_TOP_ARGS)
