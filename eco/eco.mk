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
