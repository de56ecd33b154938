# Hand-off of release 1.3: the slice of release 1.2 and the changed top
ECO_COUNT_CLEAR_SIGNOFF ?= $(BUILD)/signoff/lc_top-eco1
ECO_COUNT_CLEAR_HANDOFF_DIR := $(ECO_COUNT_CLEAR)/handoff
ECO_COUNT_CLEAR_HANDOFF = HANDOFF_DIR=$(ECO_COUNT_CLEAR_HANDOFF_DIR) HANDOFF_LAYOUT_lc_top=$(ECO_COUNT_CLEAR) \
	HANDOFF_CONFIG_lc_top=signoff/lc_top.eco1.toml \
	HANDOFF_DEFINES_lc_top='--define build=$(BUILD) --define eco_build=$(ECO_COUNT_CLEAR)' \
	SIGNOFF_RUN_lc_top=$(ECO_COUNT_CLEAR_SIGNOFF) HANDOFF_BASELINE_FROM=$(HANDOFF_DIR)

# Views that the change must leave as release 1.2 has them, byte for byte,
# and views that it must make anew. The top's stand-alone constraints must be
# the same commands and figures; each clock's port delays count from the
# register nearest the layout's mean clock arrival, which the change may move
# to another register (scripts/handoff_same.py).
ECO_COUNT_CLEAR_SAME := lc_slice/lc_slice.lef lc_slice/lc_slice.gds lc_slice/lc_slice.v lc_slice/lc_slice.pg.v \
	lc_slice/lc_slice_pins.csv lc_slice/lc_slice.func.sdc lc_slice/lc_slice.shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),lc_slice/lc_slice_$(corner).lib lc_slice/lc_slice_$(corner).spef) \
	lc_top/lc_top.lef lc_top/lc_top_pins.csv
ECO_COUNT_CLEAR_SAME_SDC := lc_top/lc_top.func.sdc lc_top/lc_top.shift.sdc
ECO_COUNT_CLEAR_NEW := lc_top/lc_top.v lc_top/lc_top.pg.v lc_top/lc_top.gds \
	$(foreach corner,$(HANDOFF_CORNERS),lc_top/lc_top_$(corner).lib lc_top/lc_top_$(corner).spef)

.PHONY: eco-count-clear-handoff eco-count-clear-check-handoff test-eco-count-clear-handoff

eco-count-clear-handoff:
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "FAIL release 1.2's hand-off is not in $(HANDOFF_DIR); make handoff first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(ECO_COUNT_CLEAR_HANDOFF)

eco-count-clear-check-handoff:
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff $(ECO_COUNT_CLEAR_HANDOFF) || failed=1; \
	for file in $(ECO_COUNT_CLEAR_SAME); do \
	  python3 scripts/handoff_same.py $(HANDOFF_DIR)/$$file $(ECO_COUNT_CLEAR_HANDOFF_DIR)/$$file --name "$$file from 1.2" || failed=1; \
	done; \
	for file in $(ECO_COUNT_CLEAR_SAME_SDC); do \
	  python3 scripts/handoff_same.py $(HANDOFF_DIR)/$$file $(ECO_COUNT_CLEAR_HANDOFF_DIR)/$$file --sdc --name "$$file from 1.2" || failed=1; \
	done; \
	for file in $(ECO_COUNT_CLEAR_NEW); do \
	  if [ ! -f $(ECO_COUNT_CLEAR_HANDOFF_DIR)/$$file ]; then echo "FAIL missing: $$file"; failed=1; \
	  elif cmp -s $(HANDOFF_DIR)/$$file $(ECO_COUNT_CLEAR_HANDOFF_DIR)/$$file; then echo "FAIL unchanged from 1.2: $$file"; failed=1; \
	  else echo "PASS new in 1.3: $$file"; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "FAIL hand-off of release 1.3"; exit 1; fi; \
	echo "PASS hand-off of release 1.3"

# The comparison with release 1.2, seen to fail on bad inputs
ECO_SAME_CASES := tests/cases/handoff_same_bad
test-eco-count-clear-handoff:
	@$(call handoff_case,handoff_same_value,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.sdc $(ECO_SAME_CASES)/value.sdc --sdc)
	@$(call handoff_line,handoff_same_value,^FAIL .*value.sdc: line 4 differs: set_input_delay 380.000)
	@$(call handoff_case,handoff_same_second,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.sdc $(ECO_SAME_CASES)/second_reference.sdc --sdc)
	@$(call handoff_line,handoff_same_second,^FAIL .*: new line 5: clock clk_core has a second reference register)
	@$(call handoff_case,handoff_same_lines,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.sdc $(ECO_SAME_CASES)/lines.sdc --sdc)
	@$(call handoff_line,handoff_same_lines,^FAIL .*: 7 lines against 6 in the earlier file)
	@$(call handoff_case,handoff_same_exact,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.sdc $(ECO_SAME_CASES)/reference.sdc)
	@$(call handoff_line,handoff_same_exact,^FAIL changed: .*reference.sdc)
	@$(call handoff_case,handoff_same_missing,python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.sdc $(ECO_SAME_CASES)/missing.sdc)
	@$(call handoff_line,handoff_same_missing,^FAIL .*missing.sdc: .*No such file)
	@python3 scripts/handoff_same.py $(ECO_SAME_CASES)/earlier.sdc $(ECO_SAME_CASES)/reference.sdc --sdc | \
		grep -q '^PASS unchanged but for the reference register: .*clk_core u_bus.west_stage\[223\]' || \
		{ echo "FAIL test handoff_same_reference: a change of reference register alone did not pass"; exit 1; }
	@echo "PASS test handoff_same_reference: a change of reference register alone passes and is named"
