# Hand-off of release 1.5 with the change: the base's slice and the changed
# top, beside the base's own hand-off
ECO_COUNT_SATURATE_SIGNOFF ?= $(ECO_COUNT_SATURATE_BASE)/signoff/lc_top-eco2
ECO_COUNT_SATURATE_HANDOFF_DIR := $(ECO_COUNT_SATURATE)/handoff
ECO_COUNT_SATURATE_BASE_HANDOFF := $(ECO_COUNT_SATURATE_BASE)/handoff
ECO_COUNT_SATURATE_HANDOFF = BUILD=$(ECO_COUNT_SATURATE_BASE) VARIANT=$(ECO_COUNT_SATURATE_VARIANT) \
	HANDOFF_DIR=$(ECO_COUNT_SATURATE_HANDOFF_DIR) HANDOFF_LAYOUT_lc_top=$(ECO_COUNT_SATURATE) \
	HANDOFF_CONFIG_lc_top=signoff/lc_top-eco2.toml \
	HANDOFF_DEFINES_lc_top='--define build=$(ECO_COUNT_SATURATE_BASE) --define eco_build=$(ECO_COUNT_SATURATE)' \
	SIGNOFF_RUN_lc_top=$(ECO_COUNT_SATURATE_SIGNOFF) HANDOFF_BASELINE_FROM=$(ECO_COUNT_SATURATE_BASE_HANDOFF)

# The slice's views stay the base's byte for byte, and the top's pin order
# too, since a metal-only change keeps the block's outline, pins and every
# layer that its abstract covers above M4. The top's LEF holds the same PIN
# blocks and lines, but a layout read back from DEF lists its supply pins
# first, so its PIN blocks may come in another order. The top's netlist, GDS,
# parasitics and timing views are new.
ECO_COUNT_SATURATE_SAME := lc_slice/lc_slice.lef lc_slice/lc_slice.gds lc_slice/lc_slice.v lc_slice/lc_slice.pg.v \
	lc_slice/lc_slice_pins.csv lc_slice/lc_slice.func.sdc lc_slice/lc_slice.shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),lc_slice/lc_slice_$(corner).lib lc_slice/lc_slice_$(corner).spef) \
	lc_top/lc_top_pins.csv
ECO_COUNT_SATURATE_SAME_LEF := lc_top/lc_top.lef
ECO_COUNT_SATURATE_SAME_SDC := lc_top/lc_top.func.sdc lc_top/lc_top.shift.sdc
ECO_COUNT_SATURATE_NEW := lc_top/lc_top.v lc_top/lc_top.pg.v lc_top/lc_top.gds \
	$(foreach corner,$(HANDOFF_CORNERS),lc_top/lc_top_$(corner).lib lc_top/lc_top_$(corner).spef)

.PHONY: eco-count-saturate-handoff eco-count-saturate-check-handoff test-eco-count-saturate-handoff

eco-count-saturate-handoff:
	@test -f $(ECO_COUNT_SATURATE_BASE_HANDOFF)/MANIFEST.tsv || \
		{ echo "FAIL the base's hand-off is not in $(ECO_COUNT_SATURATE_BASE_HANDOFF); make handoff VARIANT=$(ECO_COUNT_SATURATE_VARIANT) first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(ECO_COUNT_SATURATE_HANDOFF)

eco-count-saturate-check-handoff:
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff $(ECO_COUNT_SATURATE_HANDOFF) || failed=1; \
	for file in $(ECO_COUNT_SATURATE_SAME); do \
	  python3 scripts/handoff_same.py $(ECO_COUNT_SATURATE_BASE_HANDOFF)/$$file $(ECO_COUNT_SATURATE_HANDOFF_DIR)/$$file \
	    --name "$$file from the base" || failed=1; \
	done; \
	for file in $(ECO_COUNT_SATURATE_SAME_LEF); do \
	  python3 scripts/handoff_same.py $(ECO_COUNT_SATURATE_BASE_HANDOFF)/$$file $(ECO_COUNT_SATURATE_HANDOFF_DIR)/$$file \
	    --lef --name "$$file from the base" || failed=1; \
	  python3 scripts/handoff_same.py $(RELEASE_1_3_HANDOFF)/$$file $(ECO_COUNT_SATURATE_HANDOFF_DIR)/$$file \
	    --lef --name "$$file from release 1.3" || failed=1; \
	done; \
	for file in $(ECO_COUNT_SATURATE_SAME_SDC); do \
	  python3 scripts/handoff_same.py $(ECO_COUNT_SATURATE_BASE_HANDOFF)/$$file $(ECO_COUNT_SATURATE_HANDOFF_DIR)/$$file \
	    --sdc --name "$$file from the base" || failed=1; \
	done; \
	for file in $(ECO_COUNT_SATURATE_NEW); do \
	  if [ ! -f $(ECO_COUNT_SATURATE_HANDOFF_DIR)/$$file ]; then echo "FAIL missing: $$file"; failed=1; \
	  elif cmp -s $(ECO_COUNT_SATURATE_BASE_HANDOFF)/$$file $(ECO_COUNT_SATURATE_HANDOFF_DIR)/$$file; then \
	    echo "FAIL unchanged from the base: $$file"; failed=1; \
	  else echo "PASS new with the change: $$file"; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "FAIL hand-off of release 1.5 with count_saturate"; exit 1; fi; \
	echo "PASS hand-off of release 1.5 with count_saturate"

# The comparison of LEF abstracts, seen to fail on bad inputs
test-eco-count-saturate-handoff:
	@python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.lef $(ECO_SAME_CASES)/reordered.lef --lef | \
		grep -q '^PASS unchanged but for the order of its 2 PIN blocks' || \
		{ echo "FAIL test handoff_same_lef: reordered PIN blocks did not pass"; exit 1; }
	@$(call handoff_case,handoff_same_lef_order,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.lef $(ECO_SAME_CASES)/reordered.lef)
	@$(call handoff_line,handoff_same_lef_order,^FAIL changed: .*reordered.lef)
	@$(call handoff_case,handoff_same_lef_shape,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.lef $(ECO_SAME_CASES)/shape.lef --lef)
	@$(call handoff_line,handoff_same_lef_shape,^FAIL .*shape.lef: 1 pins differ in their shapes (first: a))
	@$(call handoff_case,handoff_same_lef_missing,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.lef $(ECO_SAME_CASES)/missing.lef --lef)
	@$(call handoff_line,handoff_same_lef_missing,^FAIL .*missing.lef: pins differ, missing)
	@$(call handoff_case,handoff_same_lef_outside,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.lef $(ECO_SAME_CASES)/outside.lef --lef)
	@$(call handoff_line,handoff_same_lef_outside,^FAIL .*outside.lef: the lines outside the PIN blocks differ)
	@echo "PASS test handoff_same_lef: another order of PIN blocks passes with --lef and nothing else"
