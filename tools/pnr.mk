# Place and route

PNR_EXE ?= /usr/local/bin/laypnr
PNR_VIEWER ?= openroad
PNR_THREADS ?= 4
PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_BUILD ?= $(PNR_ROOT)/build/pnr
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
REMOVED_CELLS ?= $(PNR_ROOT)/build/lib/removed_cells.txt

SLICE_NETLIST ?= $(PNR_ROOT)/build/synth/ipe_slice/synth.v
SLICE_SDC ?= $(PNR_ROOT)/constraints/ipe_slice_func.sdc
TOP_NETLIST ?= $(PNR_ROOT)/build/synth/ipe_top/synth.v
TOP_SDC ?= $(PNR_ROOT)/constraints/ipe_top_func.sdc

CELL_LEFS = $(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS = $(CELL_LEFS) $(PNR_PLATFORM)/lef/fakeram_256x64.lef $(PNR_PLATFORM)/lef/fakeram_256x128.lef
SLICE_WORK = $(PNR_BUILD)/ipe_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/ipe_slice/base
SLICE_ABSTRACT = $(SLICE_RESULTS)/ipe_slice.lef
TOP_WORK = $(PNR_BUILD)/ipe_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ipe_top/base
TOP_LEFS = $(CELL_LEFS) $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef $(SLICE_ABSTRACT)
TOP_INPUTS = $(PNR_ROOT)/tools/top_global_route.tcl $(SLICE_ABSTRACT) $(foreach corner,slow fast typical,$(SLICE_RESULTS)/ipe_slice_$(corner).lib) $(SLICE_RESULTS)/6_final.gds

# Cells the flow must never insert: the removed list, sub-x1 drives and the flop without a scan twin
PNR_DONT_USE = *xp33* *xp5* *xp67* DFFHQx4* $(if $(wildcard $(REMOVED_CELLS)),$(shell awk '!/^#/ && NF {print $$1}' $(REMOVED_CELLS)))

# $(1) level, $(2) work folder, $(3) netlist, $(4) SDC, $(5) ORFS targets, $(6) other inputs
define pnr_make
	@test -s $(REMOVED_CELLS) || { echo "pnr: $(REMOVED_CELLS) is missing"; exit 1; }
	@test -s $(3) || { echo "pnr: netlist $(3) is missing"; exit 1; }
	@test -s $(4) || { echo "pnr: constraints $(4) are missing"; exit 1; }
	mkdir -p $(2)/results/asap7/$(1)/base $(2)/logs/asap7/$(1)/base
	@# The flow is told that the netlist is old (-o below), and it never reads the
	@# hooks' or floorplan's content, so it would keep a database made from earlier
	@# inputs: drop every stage when the content of any of them changes. The hooks
	@# are those that the level's settings name and the scripts that they source.
	@hooks=$$(sed -n 's|.*(IPE_SCRIPTS)/\([A-Za-z0-9_]*\.tcl\).*|$(PNR_ROOT)/flow/scripts/\1|p' $(PNR_ROOT)/flow/$(1)/config.mk); \
	  hooks="$$hooks $$(grep -ho 'IPE_SCRIPTS_DIR) [A-Za-z0-9_]*\.tcl' $$hooks | sed 's|.* |$(PNR_ROOT)/flow/scripts/|')"; \
	  cat $(3) $(4) $(2)/floorplan.tcl $(PNR_ROOT)/flow/$(1)/config.mk $$hooks $(6) | sha256sum > $(2)/inputs.sha256.new
	@cmp -s $(2)/inputs.sha256.new $(2)/results/asap7/$(1)/base/inputs.sha256 || \
	  { echo "pnr: $(1) inputs changed, dropping the earlier stages"; \
	    rm -f $(2)/results/asap7/$(1)/base/[1-6]_*.odb $(2)/results/asap7/$(1)/base/[1-6]_*.sdc; }
	mv $(2)/inputs.sha256.new $(2)/results/asap7/$(1)/base/inputs.sha256
	cp -p $(3) $(2)/results/asap7/$(1)/base/1_2_yosys.v
	cp -p $(4) $(2)/results/asap7/$(1)/base/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(2) \
	  OPENROAD_EXE=$(PNR_EXE) \
	  NUM_CORES=$(PNR_THREADS) \
	  SYNTH_NETLIST_FILES=$(3) \
	  SDC_FILE=$(4) \
	  IPE_FLOORPLAN=$(2)/floorplan.tcl \
	  DIE_AREA="$$(sed -n 's/^DIE_AREA = //p' $(2)/floorplan.mk)" \
	  CORE_AREA="$$(sed -n 's/^CORE_AREA = //p' $(2)/floorplan.mk)" \
	  DONT_USE_CELLS="$(PNR_DONT_USE)" \
	  -o $(2)/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(2)/results/asap7/$(1)/base/1_2_yosys.sdc \
	  $(5)
endef

# $(1) work folder, $(2) results folder, $(3) stage, $(4) LEF list, $(5) picture
define pnr_picture
	LAYOUT_ODB=$(2)/$(3).odb LAYOUT_DEF=$(2)/$(3).def \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_def.tcl > $(1)/write_def_$(3).log 2>&1
	LAYOUT_LEFS="$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(4)" LAYOUT_DEF=$(2)/$(3).def LAYOUT_PNG=$(5) \
	  QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -exit $(PNR_ROOT)/flow/scripts/layout_image.tcl > $(1)/image_$(3).log 2>&1
endef

.PHONY: floorplan-slice place-slice abstract-slice image-slice floorplan-top place-top image-top

$(SLICE_WORK)/floorplan.mk: $(SLICE_NETLIST) $(PNR_ROOT)/flow/floorplan.py $(PNR_ROOT)/flow/scripts/spare_cells.tcl
	mkdir -p $(SLICE_WORK)
	python3 $(PNR_ROOT)/flow/floorplan.py slice --netlist $(SLICE_NETLIST) --lef $(SLICE_LEFS) --out $(SLICE_WORK)/floorplan

floorplan-slice: $(SLICE_WORK)/floorplan.mk
	$(call pnr_make,ipe_slice,$(SLICE_WORK),$(SLICE_NETLIST),$(SLICE_SDC),floorplan)
	$(call pnr_picture,$(SLICE_WORK),$(SLICE_RESULTS),2_floorplan,$(SLICE_LEFS),$(SLICE_WORK)/2_floorplan.png)

place-slice: $(SLICE_WORK)/floorplan.mk
	$(call pnr_make,ipe_slice,$(SLICE_WORK),$(SLICE_NETLIST),$(SLICE_SDC),place)
	$(call pnr_picture,$(SLICE_WORK),$(SLICE_RESULTS),3_place,$(SLICE_LEFS),$(SLICE_WORK)/3_place.png)

# Write the slice's views from its placed stage, one session a corner
abstract-slice:
	LAYOUT_ODB=$(SLICE_RESULTS)/3_place.odb VIEW_SDC=$(SLICE_SDC) PLATFORM_DIR=$(PNR_PLATFORM) \
	  CORNER_LIBS="$(SLOW_CELL_LIBS) $(SLICE_RAMS)" VIEW_LIB=$(SLICE_RESULTS)/ipe_slice_slow.lib VIEW_LEF=$(SLICE_ABSTRACT) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_views.tcl > $(SLICE_WORK)/views_slow.log 2>&1
	LAYOUT_ODB=$(SLICE_RESULTS)/3_place.odb VIEW_SDC=$(SLICE_SDC) PLATFORM_DIR=$(PNR_PLATFORM) \
	  CORNER_LIBS="$(FAST_CELL_LIBS) $(SLICE_RAMS)" VIEW_LIB=$(SLICE_RESULTS)/ipe_slice_fast.lib \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_views.tcl > $(SLICE_WORK)/views_fast.log 2>&1
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_SDC=$(SLICE_SDC) \
	  PLATFORM_DIR=$(PNR_PLATFORM) CORNER_LIBS="$(TYPICAL_CELL_LIBS) $(SLICE_RAMS)" \
	  VIEW_LIB=$(SLICE_RESULTS)/ipe_slice_typical.lib \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_views.tcl > $(SLICE_WORK)/views_typical.log 2>&1
	grep -h "^views:" $(SLICE_WORK)/views_slow.log $(SLICE_WORK)/views_fast.log $(SLICE_WORK)/views_typical.log

image-slice:
	cp $(SLICE_WORK)/3_place.png $(PNR_ROOT)/doc/layout_slice.png

.PHONY: cts-slice grt-slice route-slice gds-slice views-slice

# Clock tree, routing and finish of the slice, each stage from the saved one before it
cts-slice: $(SLICE_WORK)/floorplan.mk
	$(call pnr_make,ipe_slice,$(SLICE_WORK),$(SLICE_NETLIST),$(SLICE_SDC),cts)
	grep -hE "^clock tree|WNS|worst" $(SLICE_WORK)/logs/asap7/ipe_slice/base/4_1_cts.log | tail -20

grt-slice: $(SLICE_WORK)/floorplan.mk
	$(call pnr_make,ipe_slice,$(SLICE_WORK),$(SLICE_NETLIST),$(SLICE_SDC),grt)

route-slice: $(SLICE_WORK)/floorplan.mk
	$(call pnr_make,ipe_slice,$(SLICE_WORK),$(SLICE_NETLIST),$(SLICE_SDC),route)

gds-slice: $(SLICE_WORK)/floorplan.mk
	$(call pnr_make,ipe_slice,$(SLICE_WORK),$(SLICE_NETLIST),$(SLICE_SDC),finish)
	LAYOUT_LEFS="$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS)" LAYOUT_DEF=$(SLICE_RESULTS)/6_final.def \
	  LAYOUT_PNG=$(SLICE_WORK)/6_final.png QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEWER) -exit $(PNR_ROOT)/flow/scripts/layout_image.tcl > $(SLICE_WORK)/image_6_final.log 2>&1

# Write the routed slice's views, one session a corner, from extracted parasitics
views-slice:
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_SDC=$(SLICE_SDC) \
	  PLATFORM_DIR=$(PNR_PLATFORM) CORNER_LIBS="$(SLOW_CELL_LIBS) $(SLICE_RAMS)" \
	  VIEW_LIB=$(SLICE_RESULTS)/ipe_slice_slow.lib VIEW_LEF=$(SLICE_ABSTRACT) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_views.tcl > $(SLICE_WORK)/views_slow.log 2>&1
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_SDC=$(SLICE_SDC) \
	  PLATFORM_DIR=$(PNR_PLATFORM) CORNER_LIBS="$(FAST_CELL_LIBS) $(SLICE_RAMS)" \
	  VIEW_LIB=$(SLICE_RESULTS)/ipe_slice_fast.lib \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_views.tcl > $(SLICE_WORK)/views_fast.log 2>&1
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_SDC=$(SLICE_SDC) \
	  PLATFORM_DIR=$(PNR_PLATFORM) CORNER_LIBS="$(TYPICAL_CELL_LIBS) $(SLICE_RAMS)" \
	  VIEW_LIB=$(SLICE_RESULTS)/ipe_slice_typical.lib \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/write_views.tcl > $(SLICE_WORK)/views_typical.log 2>&1
	grep -h "^views:" $(SLICE_WORK)/views_slow.log $(SLICE_WORK)/views_fast.log $(SLICE_WORK)/views_typical.log

$(TOP_WORK)/floorplan.mk: $(TOP_NETLIST) $(SLICE_ABSTRACT) $(SLICE_RESULTS)/6_final.v $(PNR_ROOT)/flow/floorplan.py \
  $(PNR_ROOT)/flow/scripts/spare_cells.tcl
	mkdir -p $(TOP_WORK)
	python3 $(PNR_ROOT)/flow/floorplan.py top --netlist $(TOP_NETLIST) --lef $(TOP_LEFS) \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v --out $(TOP_WORK)/floorplan

floorplan-top: $(TOP_WORK)/floorplan.mk
	$(call pnr_make,ipe_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC),SLICE_VIEWS=$(SLICE_RESULTS) floorplan,$(TOP_INPUTS))
	$(call pnr_picture,$(TOP_WORK),$(TOP_RESULTS),2_floorplan,$(TOP_LEFS),$(TOP_WORK)/2_floorplan.png)

place-top: $(TOP_WORK)/floorplan.mk
	$(call pnr_make,ipe_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC),SLICE_VIEWS=$(SLICE_RESULTS) place,$(TOP_INPUTS))
	$(call pnr_picture,$(TOP_WORK),$(TOP_RESULTS),3_place,$(TOP_LEFS),$(TOP_WORK)/3_place.png)

# Draw the placed top at 0.25 um a pixel, the coarsest scale at which its cells show,
# and shrink it to 640 pixels wide for the README (ImageMagick)
image-top:
	LAYOUT_LEFS="$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
	  LAYOUT_PNG=$(PNR_ROOT)/doc/layout_top.png LAYOUT_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEWER) -exit $(PNR_ROOT)/flow/scripts/layout_image.tcl > $(TOP_WORK)/image_top.log 2>&1
	magick $(PNR_ROOT)/doc/layout_top.png -resize 640x $(PNR_ROOT)/doc/layout_top_small.png

# $(1) work folder, $(2) results folder, $(3) libraries by corner, $(4) top signal layer
define pnr_trial_route
	LAYOUT_ODB=$(2)/3_place.odb LAYOUT_SDC=$(2)/3_place.sdc REPORT_DIR=$(1) MAX_ROUTING_LAYER=$(4) \
	  PLATFORM_DIR=$(PNR_PLATFORM) $(3) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/trial_route.tcl > $(1)/trial_route.log 2>&1
	grep -E "^(placed|routed) (setup|hold)|^Total|^M[0-9] " $(1)/trial_route.log
endef

SLICE_RAMS = $(PNR_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PNR_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_@_nldm_211120.lib.gz INVBUF_$(vt)_@_nldm_220122.lib.gz OA_$(vt)_@_nldm_211120.lib.gz SIMPLE_$(vt)_@_nldm_211120.lib.gz SEQ_$(vt)_@_nldm_220123.lib,$(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
SLOW_CELL_LIBS = $(subst @,SS,$(CORNER_LIBS))
FAST_CELL_LIBS = $(subst @,FF,$(CORNER_LIBS))
TYPICAL_CELL_LIBS = $(subst @,TT,$(CORNER_LIBS))

.PHONY: trial-route-slice trial-route-top

trial-route-slice:
	$(call pnr_trial_route,$(SLICE_WORK),$(SLICE_RESULTS),SLOW_LIBS="$(SLOW_CELL_LIBS) $(SLICE_RAMS)" FAST_LIBS="$(FAST_CELL_LIBS) $(SLICE_RAMS)",M6)

TOP_RAMS = $(PNR_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

trial-route-top:
	$(call pnr_trial_route,$(TOP_WORK),$(TOP_RESULTS),SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_slow.lib" FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib",M7)

.PHONY: cts-top grt-top route-top gds-top

# Clock tree, routing and finish of the top, each stage from the saved one before it
cts-top: $(TOP_WORK)/floorplan.mk
	$(call pnr_make,ipe_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC),SLICE_VIEWS=$(SLICE_RESULTS) cts,$(TOP_INPUTS))
	grep -hE "^clock tree|WNS|worst" $(TOP_WORK)/logs/asap7/ipe_top/base/4_1_cts.log | tail -20

# laypnr's repair sharpens the edges of every net into or over a slice against crosstalk,
# which no limit asks for, with some 2,000 buffers
grt-top: $(TOP_WORK)/floorplan.mk
	$(call pnr_make,ipe_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC),SLICE_VIEWS=$(SLICE_RESULTS) PRE_GLOBAL_ROUTE_TCL=$(PNR_ROOT)/tools/top_global_route.tcl grt,$(TOP_INPUTS))
	grep -h "GRT-9010" $(TOP_WORK)/logs/asap7/ipe_top/base/5_1_grt.log | tail -1

route-top: $(TOP_WORK)/floorplan.mk
	$(call pnr_make,ipe_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC),SLICE_VIEWS=$(SLICE_RESULTS) route,$(TOP_INPUTS))

gds-top: $(TOP_WORK)/floorplan.mk
	$(call pnr_make,ipe_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC),SLICE_VIEWS=$(SLICE_RESULTS) finish,$(TOP_INPUTS))

.PHONY: trim-top eco-top

# Clock trim of the routed and filled top, run by laypnr: each group's delay cells
# change threshold voltage until the groups meet at SS on the routed wires
# (flow/scripts/clock_trim.tcl). No wire changes, so the timing ECO follows it.
trim-top: $(TOP_RESULTS)/5_3_trim.odb

$(TOP_RESULTS)/5_3_trim.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/scripts/clock_trim.tcl
	$(call top_trim_session,fast,$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib,$<)
	$(call top_trim_session,slow,$(SLOW_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_slow.lib,$<)
	$(call top_trim_session,check,$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib,$<)
	mv $@.tmp $@

# $(1) step, $(2) libraries of its corner, $(3) routed layout
define top_trim_session
	TRIM_STEP=$(1) TRIM_LIBS="$(2)" TRIM_IN=$(3) TRIM_OUT=$(TOP_RESULTS)/5_3_trim.odb.tmp \
	  TRIM_SPEF=$(TOP_WORK)/trim.spef TRIM_FAST=$(TOP_WORK)/clock_trim_fast.txt TRIM_REPORT=$(TOP_WORK)/clock_trim.rpt \
	  PLATFORM_DIR=$(PNR_PLATFORM) FUNC_SDC=$(PNR_ROOT)/constraints/ipe_top_func.sdc SLICE_VIEWS=$(SLICE_RESULTS) \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/scripts/clock_trim.tcl > $(TOP_WORK)/trim_$(1).log 2>&1 \
	  || { tail -20 $(TOP_WORK)/trim_$(1).log; exit 1; }
	grep "^clock trim:" $(TOP_WORK)/trim_$(1).log
endef

# Timing ECO of the routed and filled top in both modes, run by laypnr. The result
# replaces 5_route.odb with the ECO's own time, so that the finish stage starts from it
# and a later call finds nothing to do.
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_HOLD_MARGIN ?= 5

eco-top: $(TOP_RESULTS)/5_4_eco.odb

# Note the margins in a file that changes only with them, so that new margins redo the ECO
$(TOP_WORK)/eco_margins.txt: FORCE
	@mkdir -p $(TOP_WORK)
	@echo "setup $(TOP_ECO_SETUP_MARGIN) hold $(TOP_ECO_HOLD_MARGIN)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_trim.odb $(PNR_ROOT)/tools/top_eco.tcl $(TOP_WORK)/eco_margins.txt
	ECO_IN=$< ECO_OUT=$@.tmp ECO_SPEF=$(TOP_WORK)/eco.spef PLATFORM_DIR=$(PNR_PLATFORM) \
	  FUNC_SDC=$(PNR_ROOT)/constraints/ipe_top_func.sdc SHIFT_SDC=$(PNR_ROOT)/constraints/ipe_top_shift.sdc \
	  SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_slow.lib" \
	  FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_RAMS) $(SLICE_RESULTS)/ipe_slice_fast.lib" \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_DONT_USE="$(PNR_DONT_USE)" \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/tools/top_eco.tcl > $(TOP_WORK)/eco.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/eco.log; exit 1; }
	grep "^eco:" $(TOP_WORK)/eco.log
	mv $@.tmp $@
	cp -p $@ $(TOP_RESULTS)/5_route.odb
