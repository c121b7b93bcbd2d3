# Sources of the release 2.1 change: copies of rtl/, tb/ and model/ with the patches applied

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/ipe_top_eco2_*.patch))
ECO_COPIES := rtl tb model
ECO_BASE := $(wildcard rtl/*.sv tb/*.sv model/*.py)
ECO_CASES := $(ECO_SRC)/tests/cases

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt $(ECO_CASES)/made.txt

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

# Revision 3 vectors of the bench's vectors run. The patched model's tests run first,
# then scripts/gen_cases.py from a copy in build/eco/src/scripts, so that it imports
# the patched model, whose default is revision 3. The plan is the same as release
# 2.0's: every file but the expected results equals tests/cases, and each expected
# result differs from revision 2's in bit 29 alone, which is 1 exactly where a bit of
# mask above run is 1. Nothing here is committed; the bench reads it from $(ECO_CASES).
$(ECO_CASES)/made.txt: $(ECO_SRC)/patched.txt scripts/gen_cases.py $(wildcard tests/cases/directed_*.hex) eco/eco.mk
	rm -rf $(ECO_SRC)/scripts $(ECO_CASES)
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_ipe_model.py model/test_fence_load.py
	mkdir -p $(ECO_SRC)/scripts
	cp scripts/gen_cases.py $(ECO_SRC)/scripts/
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/scripts/gen_cases.py --out $(ECO_CASES)
	for name in sizes runs fills lookups; do \
	  cmp -s $(ECO_CASES)/directed_$$name.hex tests/cases/directed_$$name.hex \
	    || { echo "eco-src: FAIL $(ECO_CASES)/directed_$$name.hex differs from tests/cases"; exit 1; }; \
	done
	python3 -c 'import sys; \
	  words = [[int(line, 16) for line in open(name) if not line.startswith("//")] for name in sys.argv[1:]]; \
	  older = [int((word >> 32 & 0xFF) >> (word >> 24 & 0x7) >> 1 != 0) for word in words[1]]; \
	  bad = [i for i, (old, new) in enumerate(zip(*words)) if new != old | older[i] << 29]; \
	  print(f"eco-src: {len(words[1])} revision 3 results, {sum(older)} with older 1, {len(bad)} wrong"); \
	  sys.exit(1 if bad or len(words[0]) != len(words[1]) or sum(older) == 0 else 0)' \
	  tests/cases/directed_expect.hex $(ECO_CASES)/directed_expect.hex
	cd $(ECO_SRC) && sha256sum scripts/gen_cases.py tests/cases/directed_*.hex > tests/cases/made.txt
