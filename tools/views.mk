# Hand-off views of each level

VIEWS_DIR ?= $(PNR_ROOT)/build/views
VIEWS_WORK ?= $(PNR_ROOT)/build/views_work
VIEWS_RUN = $(PNR_EXE) -exit -threads $(PNR_THREADS)
VIEWS_SCRIPTS = $(PNR_ROOT)/flow/scripts
VIEWS_MANIFEST = python3 $(PNR_ROOT)/flow/manifest.py
VIEWS_TECH_LEF = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_CORNERS = ss tt ff
VIEWS_NAME_ss = SS
VIEWS_NAME_tt = TT
VIEWS_NAME_ff = FF
VIEWS_MODES = func shift

# Libraries of each corner, the macros' views last. The top takes the slice's
# models that its sign-off names.
VIEWS_CELLS_ss = $(SLOW_CELL_LIBS)
VIEWS_CELLS_tt = $(TYPICAL_CELL_LIBS)
VIEWS_CELLS_ff = $(FAST_CELL_LIBS)
VIEWS_SLICE_MODEL_ss = $(SLICE_RESULTS)/ipe_slice_slow.lib
VIEWS_SLICE_MODEL_tt = $(SLICE_RESULTS)/ipe_slice_typical.lib
VIEWS_SLICE_MODEL_ff = $(SLICE_RESULTS)/ipe_slice_fast.lib
views_macros = $(if $(filter ipe_top,$(VIEWS_DESIGN_$(1))),$(TOP_RAMS) $(VIEWS_SLICE_MODEL_$(2)),$(SLICE_RAMS))
views_libs = $(VIEWS_CELLS_$(2)) $(call views_macros,$(1),$(2))

# Design, layout, synthesis and proof of each level
VIEWS_DESIGN_ipe_slice = ipe_slice
VIEWS_DESIGN_ipe_top = ipe_top
VIEWS_LAYOUT_ipe_slice = $(SLICE_RESULTS)
VIEWS_LAYOUT_ipe_top = $(TOP_RESULTS)
VIEWS_PNR_ipe_slice = $(SLICE_WORK)
VIEWS_PNR_ipe_top = $(TOP_WORK)
VIEWS_SYNTH_ipe_slice = $(SYNTH_DIR)/ipe_slice
VIEWS_SYNTH_ipe_top = $(SYNTH_DIR)/ipe_top
VIEWS_RTL_ipe_slice = rtl
VIEWS_RTL_ipe_top = rtl
VIEWS_PROOF_ipe_slice = equiv-final
VIEWS_PROOF_ipe_top = equiv-final

# Netlist that each layout started from
VIEWS_START_ipe_slice = $(SLICE_RESULTS)/1_2_yosys.v
VIEWS_START_ipe_top = $(TOP_RESULTS)/1_2_yosys.v

# A metal-only change starts from no synthesized netlist. Set VIEWS_BASE_level to
# the level whose views it is held to instead: the same DEF outside the nets that
# it reconnects, and the same instances and masters in the final netlist.
views_start_check = $(if $(VIEWS_BASE_$(1)),\
  --start-def $(VIEWS_DIR)/$(VIEWS_BASE_$(1))/$(VIEWS_BASE_$(1)).def $(VIEWS_DIR)/$(1)/$(1).def \
  --start-netlist $(VIEWS_DIR)/$(VIEWS_BASE_$(1))/$(VIEWS_BASE_$(1))_final.v $(VIEWS_DIR)/$(1)/$(1)_final.v \
  --design $(VIEWS_DESIGN_$(1)),\
  --layout-netlist $(VIEWS_START_$(1)) $(VIEWS_DIR)/$(1)/$(1)_synth.v)

# Clocks and scan of each design and level
VIEWS_CLOCKS_ipe_slice = clk 714
VIEWS_CLOCKS_ipe_top = clk 714 axi_clk 1428
VIEWS_MODE_CLOCKS_ipe_slice_func = core_clk
VIEWS_MODE_CLOCKS_ipe_slice_shift = scan_clk
VIEWS_MODE_CLOCKS_ipe_top_func = core_clk axi_clk
VIEWS_MODE_CLOCKS_ipe_top_shift = scan_clk
VIEWS_SCAN_ipe_slice = scan-chains-slice CHECK_SLICE_NETLIST=$(VIEWS_DIR)/ipe_slice/ipe_slice_final.v
VIEWS_SCAN_ipe_top = scan-chains-top CHECK_TOP_NETLIST=$(VIEWS_DIR)/ipe_top/ipe_top_final.v \
  CHECK_SLICE_NETLIST=$(VIEWS_DIR)/ipe_slice/ipe_slice_final.v
VIEWS_SCAN_BENCH_ipe_slice = $(VIEWS_WORK)/ipe_slice/scan_slice/scan_shift_tb.sv
VIEWS_SCAN_BENCH_ipe_top = $(VIEWS_WORK)/ipe_top/scan_top/scan_shift_tb.sv
VIEWS_SCAN_BLOCKS_ipe_top = ipe_slice $(VIEWS_DIR)/ipe_slice/ipe_slice_scan.txt
VIEWS_GDS_BLOCKS_ipe_top = --block ipe_slice=$(VIEWS_DIR)/ipe_slice/ipe_slice.gds

# Inputs of each level, each with the target that writes it
# $(1) level, $(2) target of the layout, $(3) target of the synthesized netlist, $(4) inputs that the layout started from
views_layout_inputs = $(foreach stage,6_final.odb 6_final.def 6_final.gds,$(VIEWS_LAYOUT_$(1))/$(stage)=$(2)) $(4) \
  $(VIEWS_SYNTH_$(1))/synth.v=$(3) $(VIEWS_SYNTH_$(1))/run.txt=$(3) \
  $(foreach library,$(wildcard $(LIB_DIR)/*.lib) $(REMOVED_CELLS),$(library)=libs)
VIEWS_INPUTS_ipe_slice = $(call views_layout_inputs,ipe_slice,gds-slice,synth-slice,$(VIEWS_START_ipe_slice)=gds-slice)
VIEWS_INPUTS_SLICE = $(VIEWS_INPUTS_ipe_slice) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_MODEL_$(corner))=views-slice) \
  $(foreach view,ipe_slice.lef ipe_slice.gds ipe_slice_final.v ipe_slice_scan.txt $(foreach corner,$(VIEWS_CORNERS),ipe_slice_$(corner).lib),$(VIEWS_DIR)/ipe_slice/$(view)=views-slice-handoff)
VIEWS_INPUTS_ipe_top = $(call views_layout_inputs,ipe_top,gds-top,synth-top,$(VIEWS_START_ipe_top)=gds-top) $(VIEWS_INPUTS_SLICE)

VIEWS_CHECKS = $(foreach corner,$(VIEWS_CORNERS),view-$(corner)) $(foreach mode,$(VIEWS_MODES),sdc-$(mode)) \
  scan-shift scan-trace supplies gds cells-synth cells-final cells-lvs libraries equivalence
VIEWS_CHECKS_ipe_slice = $(VIEWS_CHECKS)
VIEWS_CHECKS_ipe_top = $(VIEWS_CHECKS) $(foreach corner,$(VIEWS_CORNERS),slice-views-$(corner))

views_failed = || { tail -20 $(1); echo "views: FAIL, log in $(1)"; exit 1; }

# laypnr's warnings on a model pin without arcs, which the tied outputs draw,
# and on the exceptions that a model leaves out
VIEWS_TIED_WARNING = ^\[WARNING STA-9716\] .* pin (\S+) of \S+ has no timing group(?:.* in (\d+) more place)?
VIEWS_MODEL_NOTE = [WARNING LPN-0006]

# $(1) level, $(2) inputs
define views_start
	@echo "views: $(1) from $(VIEWS_LAYOUT_$(1))"
	@for entry in $(2); do \
	  path=$${entry%%=*}; \
	  if [ ! -s $$path ]; then echo "views: FAIL $$path is missing or empty; make $${entry#*=} writes it"; exit 1; fi; \
	done
	@rm -rf $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	@mkdir -p $(VIEWS_DIR)/$(1)/lib $(VIEWS_DIR)/$(1)/scripts $(VIEWS_WORK)/$(1)/results
	@$(VIEWS_MANIFEST) stamp --out $(VIEWS_WORK)/$(1)/inputs.json $(foreach entry,$(2),$(firstword $(subst =, ,$(entry))))
endef

# $(1) level
define views_copy
	@echo "views: $(1) copying the layout, the synthesized netlist and the restricted libraries"
	@cp $(VIEWS_LAYOUT_$(1))/6_final.odb $(VIEWS_DIR)/$(1)/$(1).odb
	@cp $(VIEWS_LAYOUT_$(1))/6_final.def $(VIEWS_DIR)/$(1)/$(1).def
	@cp $(VIEWS_LAYOUT_$(1))/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	@cp $(VIEWS_SYNTH_$(1))/synth.v $(VIEWS_DIR)/$(1)/$(1)_synth.v
	@cp $(LIB_DIR)/*.lib $(REMOVED_CELLS) $(VIEWS_DIR)/$(1)/lib/
	@cp scripts/restrict_lib.py scripts/check_cells.py $(VIEWS_DIR)/$(1)/scripts/
endef

# Write the routed netlist with the script of equiv-final, then the one with supplies
# $(1) level
define views_netlists
	@echo "views: $(1) netlists"
	@LAYOUT_ODB=$(VIEWS_DIR)/$(1)/$(1).odb LAYOUT_NETLIST=$(VIEWS_DIR)/$(1)/$(1)_final.v \
	  $(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_netlist.tcl > $(VIEWS_WORK)/$(1)/netlist_final.log 2>&1 \
	  $(call views_failed,$(VIEWS_WORK)/$(1)/netlist_final.log)
	@LAYOUT_ODB=$(VIEWS_DIR)/$(1)/$(1).odb LVS_NETLIST=$(VIEWS_DIR)/$(1)/$(1)_lvs.v \
	  $(VIEWS_RUN) $(VIEWS_SCRIPTS)/handoff_netlist.tcl > $(VIEWS_WORK)/$(1)/netlist_lvs.log 2>&1 \
	  $(call views_failed,$(VIEWS_WORK)/$(1)/netlist_lvs.log)
endef

# $(1) level, $(2) corner, $(3) 1 to extract, $(4) more settings
define views_corner
	@echo "views: $(1) $(VIEWS_NAME_$(2)) corner"
	@VIEW_CORNER=$(VIEWS_NAME_$(2)) CORNER_LIBS="$(call views_libs,$(1),$(2))" LAYOUT_ODB=$(VIEWS_DIR)/$(1)/$(1).odb \
	  PLATFORM_DIR=$(PNR_PLATFORM) VIEW_EXTRACT=$(3) VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(if $(filter 1,$(3)),$(2),ss).spef \
	  VIEW_SDC=$(PNR_ROOT)/constraints/$(VIEWS_DESIGN_$(1))_func.sdc VIEW_LIB=$(VIEWS_DIR)/$(1)/$(1)_$(2).lib VIEW_LIBRARY=$(1)_$(2) \
	  VIEW_INSERTION=$(VIEWS_WORK)/$(1)/insertion_$(2).txt VIEW_CONSTANTS=$(VIEWS_WORK)/$(1)/constants_$(2).txt $(4) \
	  $(VIEWS_RUN) $(VIEWS_SCRIPTS)/handoff_views.tcl > $(VIEWS_WORK)/$(1)/corner_$(2).log 2>&1 \
	  $(call views_failed,$(VIEWS_WORK)/$(1)/corner_$(2).log)
	@grep "^views: insertion" $(VIEWS_WORK)/$(1)/corner_$(2).log

endef

# Read the layout at both sign-off corners and write the mode's constraints resolved
# $(1) level, $(2) mode
define views_mode
	@echo "views: $(1) $(2) constraints"
	@SLOW_LIBS="$(call views_libs,$(1),ss)" FAST_LIBS="$(call views_libs,$(1),ff)" \
	  LAYOUT_ODB=$(VIEWS_DIR)/$(1)/$(1).odb SLOW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_ss.spef FAST_SPEF=$(VIEWS_DIR)/$(1)/$(1)_ff.spef \
	  MODE_SDC=$(PNR_ROOT)/constraints/$(VIEWS_DESIGN_$(1))_$(2).sdc MODE_SDC_OUT=$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc \
	  $(VIEWS_RUN) $(VIEWS_SCRIPTS)/handoff_sdc.tcl > $(VIEWS_WORK)/$(1)/mode_$(2).log 2>&1 \
	  $(call views_failed,$(VIEWS_WORK)/$(1)/mode_$(2).log)

endef

# Run a check and keep its verdict and last line, then go on, so that the
# manifest sees every check
# $(1) level, $(2) check, $(3) command
define views_check
	@{ $(3); } > $(VIEWS_WORK)/$(1)/$(2).log 2>&1; status=$$?; \
	  verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	  echo "$$verdict $$(grep -v '^[[:space:]]*$$' $(VIEWS_WORK)/$(1)/$(2).log | tail -1)" > $(VIEWS_WORK)/$(1)/results/$(2); \
	  echo "views: $(1) $(2) $$(cat $(VIEWS_WORK)/$(1)/results/$(2))"

endef

# Abstract and timing model of one corner, read back alone or with a netlist
# $(1) abstract, $(2) model, $(3) block, $(4) corner, $(5) kit LEFs, $(6) kit libraries, $(7) more settings
views_view_check = CHECK_BLOCK=$(3) CHECK_CORNER=$(VIEWS_NAME_$(4)) CHECK_KIT_LEFS="$(5)" CHECK_LEF=$(1) \
  CHECK_TIED_WARNING='$(VIEWS_TIED_WARNING)' \
  CHECK_KIT_LIBS="$(6)" CHECK_LIB=$(2) $(7) $(VIEWS_RUN) $(VIEWS_SCRIPTS)/handoff_check_views.tcl

# $(1) level, $(2) corner
views_own_view_check = $(call views_view_check,$(VIEWS_DIR)/$(1)/$(1).lef,$(VIEWS_DIR)/$(1)/$(1)_$(2).lib,$(VIEWS_DESIGN_$(1)),$(2),$(VIEWS_TECH_LEF),,\
  CHECK_WRAPPER=$(VIEWS_WORK)/$(1)/$(1)_wrapper.v CHECK_CLOCKS="$(VIEWS_CLOCKS_$(VIEWS_DESIGN_$(1)))" \
  CHECK_CONSTANTS=$(VIEWS_WORK)/$(1)/constants_$(2).txt)

# $(1) slice abstract, $(2) slice model, $(3) corner, $(4) level of the top
views_slice_view_check = $(call views_view_check,$(1),$(2),ipe_slice,$(3),\
  $(VIEWS_TECH_LEF) $(CELL_LEFS) $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef,$(VIEWS_CELLS_$(3)) $(TOP_RAMS),\
  CHECK_NETLIST=$(VIEWS_DIR)/$(4)/$(4)_final.v CHECK_DESIGN=$(VIEWS_DESIGN_$(4)) CHECK_CLOCKS="$(VIEWS_CLOCKS_ipe_top)")

# $(1) level, $(2) constraints, $(3) mode, $(4) file written again
views_sdc_check = SLOW_LIBS="$(call views_libs,$(1),ss)" FAST_LIBS="$(call views_libs,$(1),ff)" \
  LAYOUT_ODB=$(VIEWS_DIR)/$(1)/$(1).odb CHECK_SDC=$(2) CHECK_CLOCKS="$(VIEWS_MODE_CLOCKS_$(VIEWS_DESIGN_$(1))_$(3))" CHECK_AGAIN=$(4) \
  $(VIEWS_RUN) $(VIEWS_SCRIPTS)/handoff_sdc_check.tcl

# $(1) level, $(2) shift testbench, $(3) chains written
views_scan_check = CORNER_LIBS="$(call views_libs,$(1),ss)" LAYOUT_ODB=$(VIEWS_DIR)/$(1)/$(1).odb \
  SCAN_SDC=$(PNR_ROOT)/constraints/$(VIEWS_DESIGN_$(1))_shift.sdc SCAN_BLOCKS="$(VIEWS_SCAN_BLOCKS_$(VIEWS_DESIGN_$(1)))" SCAN_OUT=$(3) \
  SCAN_TESTBENCH=$(2) $(VIEWS_RUN) $(VIEWS_SCRIPTS)/handoff_scan.tcl

# $(1) libraries handed off, $(2) folder to derive them anew
views_library_check = python3 scripts/restrict_lib.py --out $(2) && diff -rq $(1) $(2) \
  && echo "views: PASS the restricted libraries derive anew as handed off"

# $(1) level
define views_checks
	@echo "views: $(1) checks"
	$(foreach corner,$(VIEWS_CORNERS),$(call views_check,$(1),view-$(corner),$(call views_own_view_check,$(1),$(corner))))
	$(if $(filter ipe_top,$(VIEWS_DESIGN_$(1))),$(foreach corner,$(VIEWS_CORNERS),$(call views_check,$(1),slice-views-$(corner),\
	  $(call views_slice_view_check,$(VIEWS_DIR)/ipe_slice/ipe_slice.lef,$(VIEWS_DIR)/ipe_slice/ipe_slice_$(corner).lib,$(corner),$(1)))))
	$(foreach mode,$(VIEWS_MODES),$(call views_check,$(1),sdc-$(mode),\
	  $(call views_sdc_check,$(1),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc,$(mode),$(VIEWS_WORK)/$(1)/$(1)_$(mode)_again.sdc)))
	$(call views_check,$(1),scan-shift,$(MAKE) -s --no-print-directory $(VIEWS_SCAN_$(1)) CHECKS_DIR=$(VIEWS_WORK)/$(1))
	$(call views_check,$(1),scan-trace,$(call views_scan_check,$(1),$(VIEWS_SCAN_BENCH_$(1)),$(VIEWS_DIR)/$(1)/$(1)_scan.txt))
	$(call views_check,$(1),supplies,$(VIEWS_MANIFEST) supplies $(VIEWS_DIR)/$(1)/$(1)_lvs.v --top $(VIEWS_DESIGN_$(1)))
	$(call views_check,$(1),gds,$(VIEWS_MANIFEST) gds $(VIEWS_DIR)/$(1)/$(1).gds --top $(VIEWS_DESIGN_$(1)) \
	  $(VIEWS_GDS_BLOCKS_$(VIEWS_DESIGN_$(1))))
	$(foreach netlist,synth final lvs,$(call views_check,$(1),cells-$(netlist),\
	  python3 scripts/check_cells.py --removed $(VIEWS_DIR)/$(1)/lib/removed_cells.txt $(VIEWS_DIR)/$(1)/$(1)_$(netlist).v))
	$(call views_check,$(1),libraries,$(call views_library_check,$(VIEWS_DIR)/$(1)/lib,$(VIEWS_WORK)/$(1)/lib))
	$(call views_check,$(1),equivalence,EQUIV_RTL=$(VIEWS_RTL_$(1)) EQUIV_SYNTH=$(or $(VIEWS_HINTS_$(1)),$(VIEWS_SYNTH_$(1))) \
	  EQUIV_WORK=$(VIEWS_WORK)/$(1)/equiv tools/equiv.sh $(VIEWS_DESIGN_$(1)) $(VIEWS_DIR)/$(1)/$(1)_final.v)
endef

# Stages of a layout in the order that the flow writes them, and for the top the
# slice's models after the slice's layout
# $(1) level, $(2) pairs of stages
views_stage_order = $(foreach pair,$(2),--order $(foreach stage,$(subst :, ,$(pair)),$(VIEWS_LAYOUT_$(1))/$(stage)))
VIEWS_FINAL_STAGES = 6_final.odb:6_final.def 6_final.def:6_final.gds
VIEWS_ORDER_ipe_slice = $(call views_stage_order,ipe_slice,1_2_yosys.v:6_final.odb $(VIEWS_FINAL_STAGES))
VIEWS_ORDER_SLICE = $(VIEWS_ORDER_ipe_slice) \
  $(foreach corner,$(VIEWS_CORNERS),--order $(SLICE_RESULTS)/6_final.odb $(VIEWS_SLICE_MODEL_$(corner)))
VIEWS_ORDER_ipe_top = $(call views_stage_order,ipe_top,1_2_yosys.v:6_final.odb $(VIEWS_FINAL_STAGES)) $(VIEWS_ORDER_SLICE)

# $(1) level, $(2) target
define views_manifest
	@$(VIEWS_MANIFEST) write --level $(1) --target $(2) --views $(VIEWS_DIR)/$(1) --work $(VIEWS_WORK)/$(1) \
	  --layout $(VIEWS_LAYOUT_$(1)) --stamp $(VIEWS_WORK)/$(1)/inputs.json \
	  $(call views_start_check,$(1)) $(VIEWS_ORDER_$(1)) \
	  --same $(VIEWS_PNR_$(1))/final_netlist.v $(VIEWS_DIR)/$(1)/$(1)_final.v --proof-target $(VIEWS_PROOF_$(1)) \
	  --synth-record $(VIEWS_SYNTH_$(1))/run.txt \
	  --model-note "$(VIEWS_MODEL_NOTE)" --checks $(VIEWS_CHECKS_$(1)) --out $(VIEWS_DIR)/$(1)/manifest.txt
endef

# The top's abstract leaves the eFuse keep-out open below M5
VIEWS_KEEPOUT_ipe_top = VIEW_KEEPOUT="$$(sed -n 's/^set fp_keepout {\(.*\)}/\1/p' $(TOP_WORK)/floorplan.tcl)"

# $(1) level, $(2) target
define views_level
	$(call views_start,$(1),$(VIEWS_INPUTS_$(1)))
	$(call views_copy,$(1))
	$(call views_netlists,$(1))
	$(call views_corner,$(1),ss,1,VIEW_LEF=$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_KEEPOUT_$(VIEWS_DESIGN_$(1))))
	$(call views_corner,$(1),ff,1)
	$(call views_corner,$(1),tt,0)
	$(foreach mode,$(VIEWS_MODES),$(call views_mode,$(1),$(mode)))
	$(call views_checks,$(1))
	$(call views_manifest,$(1),$(2))
endef

.PHONY: views views-slice-handoff views-top-handoff test-views

# Write both levels, the top after the slice, whose views it reads. Each runs
# even when the one before it has failed, so that both manifests are written.
views:
	@status=0; \
	  $(MAKE) --no-print-directory views-slice-handoff || status=1; \
	  $(MAKE) --no-print-directory views-top-handoff || status=1; \
	  exit $$status

views-slice-handoff:
	$(call views_level,ipe_slice,$@)

views-top-handoff:
	$(call views_level,ipe_top,$@)

VIEWS_TEST = $(VIEWS_WORK)/test
VIEWS_TEST_SLICE = $(VIEWS_DIR)/ipe_slice
VIEWS_TEST_WRAPPER = CHECK_WRAPPER=$(VIEWS_TEST)/wrapper.v CHECK_CLOCKS="clk 714"
VIEWS_TEST_TOP = $(VIEWS_DIR)/ipe_top/ipe_top
VIEWS_TEST_TOP_WRAPPER = CHECK_WRAPPER=$(VIEWS_TEST)/top_wrapper.v CHECK_CLOCKS="$(VIEWS_CLOCKS_ipe_top)"

# $(1) abstract, $(2) model
views_test_view = $(call views_view_check,$(1),$(2),ipe_slice,ss,$(VIEWS_TECH_LEF),,$(VIEWS_TEST_WRAPPER))

# $(1) settings
views_test_manifest = $(VIEWS_MANIFEST) write --level ipe_slice --target test-views --views $(VIEWS_TEST_SLICE) \
  --layout $(SLICE_RESULTS) $(1) --out $(VIEWS_TEST)/manifest.txt

# The top's own views held as a metal-only change on itself
views_test_start_manifest = $(VIEWS_MANIFEST) write --level ipe_top --target test-views --views $(VIEWS_DIR)/ipe_top \
  --work $(VIEWS_WORK)/ipe_top --layout $(TOP_RESULTS) --stamp $(VIEWS_WORK)/ipe_top/inputs.json $(1) \
  --out $(VIEWS_TEST)/start_manifest.txt

# Each check of the views must reject its bad input: a truncated timing model,
# an abstract without rst_n, a top model held to no tied outputs or to one
# too many, constraints naming a port that the slice lacks, a
# shift testbench expecting another chain length, a cell without supplies, a
# top GDS held to half a slice, a library changed after its derivation, a
# missing layout, and a manifest without results, with changed inputs, with a
# GDS older than its DEF, with a synthesized netlist that the layout did not
# start from or, for the top held as a metal-only change on its own views, with
# a start that has one cell moved, one wire moved or one master changed
test-views: CHECKS_DIR = $(VIEWS_TEST)
test-views: test-check-cells
	@test -s $(VIEWS_TEST_SLICE)/manifest.txt -a -s $(VIEWS_DIR)/ipe_top/manifest.txt \
	  || { echo "test-views: FAIL, make views writes the views that these tests spoil"; exit 1; }
	@rm -rf $(VIEWS_TEST)
	@mkdir -p $(VIEWS_TEST)/empty
	head -c 300000 $(VIEWS_TEST_SLICE)/ipe_slice_ss.lib > $(VIEWS_TEST)/truncated.lib
	$(call expect_failure,test-views-liberty,$(call views_test_view,$(VIEWS_TEST_SLICE)/ipe_slice.lef,$(VIEWS_TEST)/truncated.lib),syntax error)
	awk '/^  PIN rst_n$$/ { skip = 1 } !skip { print } skip && /^  END rst_n$$/ { skip = 0 }' \
	  $(VIEWS_TEST_SLICE)/ipe_slice.lef > $(VIEWS_TEST)/no_reset.lef
	$(call expect_failure,test-views-lef,$(call views_test_view,$(VIEWS_TEST)/no_reset.lef,$(VIEWS_TEST_SLICE)/ipe_slice_ss.lib),pin rst_n of the model is not in the abstract)
	touch $(VIEWS_TEST)/no_constants.txt
	$(call expect_failure,test-views-untimed,$(call views_view_check,$(VIEWS_TEST_TOP).lef,$(VIEWS_TEST_TOP)_ss.lib,ipe_top,ss,\
	  $(VIEWS_TECH_LEF),,$(VIEWS_TEST_TOP_WRAPPER) CHECK_CONSTANTS=$(VIEWS_TEST)/no_constants.txt),has no timing group)
	{ cat $(VIEWS_WORK)/ipe_top/constants_ss.txt; echo result_valid; } > $(VIEWS_TEST)/one_more_constant.txt
	$(call expect_failure,test-views-timed,$(call views_view_check,$(VIEWS_TEST_TOP).lef,$(VIEWS_TEST_TOP)_ss.lib,ipe_top,ss,\
	  $(VIEWS_TECH_LEF),,$(VIEWS_TEST_TOP_WRAPPER) CHECK_CONSTANTS=$(VIEWS_TEST)/one_more_constant.txt),the outputs without a path are)
	cp $(VIEWS_TEST_SLICE)/ipe_slice_func.sdc $(VIEWS_TEST)/unknown_port.sdc
	echo "set_input_delay 100 -clock core_clk [get_ports no_such_port]" >> $(VIEWS_TEST)/unknown_port.sdc
	$(call expect_failure,test-views-sdc,$(call views_sdc_check,ipe_slice,$(VIEWS_TEST)/unknown_port.sdc,func,$(VIEWS_TEST)/again.sdc),port 'no_such_port' not found)
	sed -E "s/(localparam int LENGTH \[CHAINS\] = '\{)[0-9]+/\1999/" $(VIEWS_SCAN_BENCH_ipe_slice) > $(VIEWS_TEST)/long_chain_tb.sv
	$(call expect_failure,test-views-scan,$(call views_scan_check,ipe_slice,$(VIEWS_TEST)/long_chain_tb.sv,$(VIEWS_TEST)/scan.txt),chains differ from)
	sed '0,/\.VDD(VDD),/s///' $(VIEWS_TEST_SLICE)/ipe_slice_lvs.v > $(VIEWS_TEST)/unsupplied.v
	$(call expect_failure,test-views-supplies,$(VIEWS_MANIFEST) supplies $(VIEWS_TEST)/unsupplied.v --top ipe_slice,lack a supply connection)
	strmclip -r 0,0,76,192 $(VIEWS_TEST_SLICE)/ipe_slice.gds $(VIEWS_TEST)/half_slice.gds > $(VIEWS_TEST)/strmclip.log 2>&1
	$(call expect_failure,test-views-gds,$(VIEWS_MANIFEST) gds $(VIEWS_DIR)/ipe_top/ipe_top.gds --top ipe_top \
	  --block ipe_slice=$(VIEWS_TEST)/half_slice.gds,differs from)
	cp -r $(VIEWS_TEST_SLICE)/lib $(VIEWS_TEST)/lib
	echo "INVxp33_ASAP7_75t_R	drive below x1" >> $(VIEWS_TEST)/lib/removed_cells.txt
	$(call expect_failure,test-views-libraries,{ $(call views_library_check,$(VIEWS_TEST)/lib,$(VIEWS_TEST)/lib_again); },removed_cells.txt differ)
	$(call expect_failure,test-views-inputs,$(MAKE) --no-print-directory views-slice-handoff SLICE_RESULTS=$(VIEWS_TEST)/no_layout \
	  VIEWS_DIR=$(VIEWS_TEST)/views VIEWS_WORK=$(VIEWS_TEST)/work,6_final.odb is missing or empty; make gds-slice writes it)
	$(call expect_failure,test-views-results,$(call views_test_manifest,--work $(VIEWS_TEST)/empty \
	  --stamp $(VIEWS_WORK)/ipe_slice/inputs.json --checks view-ss),view-ss: did not run)
	@grep -q "insertion_ss.txt is missing" $(VIEWS_TEST)/test-views-results.log \
	  || { echo "test-views-results: FAIL, no line on the missing insertion delay"; exit 1; }
	sed '0,/"bytes": [0-9]*/s//"bytes": 1/' $(VIEWS_WORK)/ipe_slice/inputs.json > $(VIEWS_TEST)/inputs_changed.json
	$(call expect_failure,test-views-stamp,$(call views_test_manifest,--work $(VIEWS_WORK)/ipe_slice \
	  --stamp $(VIEWS_TEST)/inputs_changed.json),inputs changed during the run)
	$(call expect_failure,test-views-layout-netlist,$(call views_test_manifest,--work $(VIEWS_WORK)/ipe_slice \
	  --stamp $(VIEWS_WORK)/ipe_slice/inputs.json --layout-netlist $(VIEWS_TEST_SLICE)/ipe_slice_final.v \
	  $(SYNTH_DIR)/ipe_slice/synth.v),of the layout differs from)
	awk '!moved && /^ *- / && !/FILLER_|TAP_/ && match($$0, /PLACED \( [0-9]+ /) { \
	  $$0 = substr($$0, 1, RSTART + 8) (substr($$0, RSTART + 9, RLENGTH - 10) + 54) substr($$0, RSTART + RLENGTH - 1); \
	  moved = 1 } { print }' $(VIEWS_TEST_TOP).def > $(VIEWS_TEST)/moved_cell.def
	$(call expect_failure,test-views-start-cell,$(call views_test_start_manifest,\
	  --start-def $(VIEWS_TEST)/moved_cell.def $(VIEWS_TEST_TOP).def),COMPONENTS differs at)
	awk '/^NETS / { nets = 1 } nets && !moved && match($$0, /ROUTED M[0-9] \( [0-9]+ /) { \
	  $$0 = substr($$0, 1, RSTART + 11) (substr($$0, RSTART + 12, RLENGTH - 13) + 54) substr($$0, RSTART + RLENGTH - 1); \
	  moved = 1 } { print }' $(VIEWS_TEST_TOP).def > $(VIEWS_TEST)/moved_wire.def
	$(call expect_failure,test-views-start-wire,$(call views_test_start_manifest,\
	  --start-def $(VIEWS_TEST)/moved_wire.def $(VIEWS_TEST_TOP).def),keep their connections but not their wires)
	sed '0,/^ BUFx2_ASAP7_75t_R /s// BUFx3_ASAP7_75t_R /' $(VIEWS_TEST_TOP)_final.v > $(VIEWS_TEST)/other_master.v
	$(call expect_failure,test-views-start-netlist,$(call views_test_start_manifest,\
	  --start-netlist $(VIEWS_TEST)/other_master.v $(VIEWS_TEST_TOP)_final.v --design ipe_top),instances have another master)
	python3 -c "import json, sys; stamps = json.load(open(sys.argv[1])); stamps[sys.argv[2]]['modified_ns'] = 0; \
	  json.dump(stamps, open(sys.argv[3], 'w'))" $(VIEWS_WORK)/ipe_slice/inputs.json $(SLICE_RESULTS)/6_final.gds \
	  $(VIEWS_TEST)/old_gds.json
	$(call expect_failure,test-views-order,$(call views_test_manifest,--work $(VIEWS_WORK)/ipe_slice \
	  --stamp $(VIEWS_TEST)/old_gds.json $(VIEWS_ORDER_ipe_slice)),6_final.def written after 6_final.gds)
	@echo "test-views: PASS, every check rejected its bad input"
