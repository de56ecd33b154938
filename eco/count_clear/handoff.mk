# Hand-off of release 1.3: the slice of release 1.2 and the changed top
ECO_COUNT_CLEAR_SIGNOFF ?= $(BUILD)/signoff/lc_top-eco1
ECO_COUNT_CLEAR_HANDOFF_DIR := $(ECO_COUNT_CLEAR)/handoff
ECO_COUNT_CLEAR_HANDOFF = HANDOFF_DIR=$(ECO_COUNT_CLEAR_HANDOFF_DIR) HANDOFF_LAYOUT_lc_top=$(ECO_COUNT_CLEAR) \
	HANDOFF_CONFIG_lc_top=signoff/lc_top.eco1.toml \
	HANDOFF_DEFINES_lc_top='--define build=$(BUILD) --define eco_build=$(ECO_COUNT_CLEAR)' \
	SIGNOFF_RUN_lc_top=$(ECO_COUNT_CLEAR_SIGNOFF) HANDOFF_BASELINE_FROM=$(HANDOFF_DIR)

# Views that the change must leave as release 1.2 has them, and views that it
# must make anew
ECO_COUNT_CLEAR_SAME := lc_slice/lc_slice.lef lc_slice/lc_slice.gds lc_slice/lc_slice.v \
	$(foreach corner,$(HANDOFF_CORNERS),lc_slice/lc_slice_$(corner).lib lc_slice/lc_slice_$(corner).spef) \
	lc_top/lc_top.lef lc_top/lc_top_pins.csv lc_top/lc_top.func.sdc lc_top/lc_top.shift.sdc
ECO_COUNT_CLEAR_NEW := lc_top/lc_top.v lc_top/lc_top.pg.v lc_top/lc_top.gds \
	$(foreach corner,$(HANDOFF_CORNERS),lc_top/lc_top_$(corner).lib lc_top/lc_top_$(corner).spef)

.PHONY: eco-count-clear-handoff eco-count-clear-check-handoff

eco-count-clear-handoff:
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "FAIL release 1.2's hand-off is not in $(HANDOFF_DIR); make handoff first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(ECO_COUNT_CLEAR_HANDOFF)

eco-count-clear-check-handoff:
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff $(ECO_COUNT_CLEAR_HANDOFF) || failed=1; \
	for file in $(ECO_COUNT_CLEAR_SAME); do \
	  if cmp -s $(HANDOFF_DIR)/$$file $(ECO_COUNT_CLEAR_HANDOFF_DIR)/$$file; then echo "PASS unchanged from 1.2: $$file"; \
	  else echo "FAIL changed from 1.2: $$file"; failed=1; fi; \
	done; \
	for file in $(ECO_COUNT_CLEAR_NEW); do \
	  if [ ! -f $(ECO_COUNT_CLEAR_HANDOFF_DIR)/$$file ]; then echo "FAIL missing: $$file"; failed=1; \
	  elif cmp -s $(HANDOFF_DIR)/$$file $(ECO_COUNT_CLEAR_HANDOFF_DIR)/$$file; then echo "FAIL unchanged from 1.2: $$file"; failed=1; \
	  else echo "PASS new in 1.3: $$file"; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "FAIL hand-off of release 1.3"; exit 1; fi; \
	echo "PASS hand-off of release 1.3"
