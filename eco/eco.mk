# Sources of the release 2.1 change: copies of rtl/, tb/ and model/ with the patches applied

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/ipe_top_eco2_*.patch))
ECO_COPIES := rtl tb model
ECO_BASE := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt

# Copy the sources, then apply every patch in name order; a patch that does not
# apply cleanly stops the build
$(ECO_SRC)/patched.txt: $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIES) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && find $(ECO_COPIES) -type f | sort | xargs sha256sum > patched.txt
