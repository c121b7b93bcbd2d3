# Power breakdown of the sign-off runs

POWER_RUNS ?= build/signoff
POWER_TAG ?= current
POWER_CASE := tests/cases/power_run
POWER_TEST_DIR := build/power_breakdown_test

.PHONY: power-breakdown test-power-breakdown

# Write each level's breakdown from its last whole sign-off run
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUNS)/ipe_slice --design ipe_slice \
	  --title "Slice, $(POWER_TAG)" --out runs/power/slice_$(POWER_TAG).rst
	python3 scripts/power_breakdown.py $(POWER_RUNS)/ipe_top --design ipe_top \
	  --title "Top, $(POWER_TAG)" --out runs/power/top_$(POWER_TAG).rst

# Run the breakdown on a small run, then on copies with one fault each
test-power-breakdown:
	@rm -rf $(POWER_TEST_DIR)
	@mkdir -p $(POWER_TEST_DIR)
	python3 scripts/power_breakdown.py $(POWER_CASE) --design ipe_slice --title test --out $(POWER_TEST_DIR)/good.rst
	@for fault in figure activity enable; do cp -r $(POWER_CASE) $(POWER_TEST_DIR)/$$fault; done
	@sed -i 's/^_100_\tNAND2x1_ASAP7_75t_R\t0.0\t/_100_\tNAND2x1_ASAP7_75t_R\tnone\t/' $(POWER_TEST_DIR)/figure/power/instances.tsv
	@sed -i '1s/^set /sett /' $(POWER_TEST_DIR)/activity/activity/activity.tcl
	@sed -i '/ce_in/d' $(POWER_TEST_DIR)/enable/activity/activity.tcl
	@for fault in "figure:power figure not understood" "activity:not understood: sett" "enable:no activity for u_ram.u_macro.ce_in"; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  echo "test-power-breakdown: $$name fault"; \
	  if python3 scripts/power_breakdown.py $(POWER_TEST_DIR)/$$name --design ipe_slice --title test \
	      --out $(POWER_TEST_DIR)/$$name.rst > $(POWER_TEST_DIR)/$$name.log 2>&1; then \
	    cat $(POWER_TEST_DIR)/$$name.log; echo "test-power-breakdown: FAIL, the $$name fault passed"; exit 1; fi; \
	  cat $(POWER_TEST_DIR)/$$name.log; \
	  grep -q "$$expected" $(POWER_TEST_DIR)/$$name.log || { echo "test-power-breakdown: FAIL, no line with '$$expected'"; exit 1; }; \
	done
	@echo "test-power-breakdown: PASS, three bad inputs rejected"

# Pictures of both levels with their clock gates in red and memories in orange
.PHONY: image-gates
image-gates:
	$(SPARES_PYTHON) scripts/gate_picture.py --def $(SLICE_RESULTS)/6_final.def --lef $(SLICE_LEFS) \
	  --out doc/gates_slice.png
	$(SPARES_PYTHON) scripts/gate_picture.py --def $(TOP_RESULTS)/6_final.def --lef $(TOP_LEFS) \
	  --out doc/gates_top.png
