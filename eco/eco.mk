# Sources of the first functional ECO: the release 1.0 RTL and bench with the patches applied

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/ipe_top_eco1_*.patch)
ECO_BASE := $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt

# Copy rtl/ and tb/, then apply every patch in name order; a patch that does not
# apply cleanly stops the build
$(ECO_SRC)/patched.txt: $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(sort $(ECO_PATCHES)); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.txt

.PHONY: image-eco

# Draw the cells that the ECO added over the routed top, for the run record
ECO_PICTURE_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef build/pnr/ipe_slice/results/asap7/ipe_slice/base/ipe_slice.lef

image-eco:
	$(PYTHON_EXE) scripts/eco_picture.py --def build/pnr/ipe_top/results/asap7/ipe_top/eco1/6_final.def \
	  --start build/pnr/ipe_top/results/asap7/ipe_top/base/6_final.def --lef $(ECO_PICTURE_LEFS) --out doc/eco1_cells.png
