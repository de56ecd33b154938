# Speed grades
# make GRADE=g1125 builds and signs off the 1.125 GHz grade in a build folder
# of its own (build/g1125 unless BUILD is given). Release 1.3's grade, at
# 1.0625 GHz, is the one built without GRADE. A grade takes:
# - release 1.3's RTL and bench: rtl/ and tb/ with the patches of
#   eco/count_clear applied, in $(BUILD)/src, and design files that name them;
# - its constraints from the same SDC files, which read constraints/GRADE.tcl
#   when LC_GRADE names the grade;
# - the layout settings of flow/LEVEL/settings.tcl, which read
#   flow/LEVEL/GRADE.tcl after their own;
# - its sign-off configurations signoff/LEVEL-GRADE.toml.

GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(wildcard eco/count_clear/*.patch)

.PHONY: grade-sources

ifneq ($(GRADE),)
# The grade's clk_core period in ns, for its design files
GRADE_PERIOD_NS := $(shell printf 'source constraints/$(GRADE).tcl\nputs [format %%.6f [expr {$$core_period / 1000.0}]]\n' | tclsh 2>&1)

# Patched sources, rewritten only when their content changes, so that a
# stage that reads them is redone only for a change of content
grade-sources:
	@test -f constraints/$(GRADE).tcl || { echo "FAIL no constraints/$(GRADE).tcl for GRADE=$(GRADE)"; exit 1; }
	@rm -rf $(GRADE_SRC)/patched && mkdir -p $(GRADE_SRC)/patched
	@cp -r rtl tb design.json designs $(GRADE_SRC)/patched/
	@for patch in $(GRADE_PATCHES); do \
	  patch -s -p0 -d $(GRADE_SRC)/patched < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(GRADE_SRC)/patched/design.json --sources $(GRADE_SRC) \
		--clock clk_core=$(GRADE_PERIOD_NS) --output $(GRADE_SRC)/patched/lc_top.json
	@python3 scripts/eco_design.py $(GRADE_SRC)/patched/designs/lc_slice.json --sources $(GRADE_SRC) \
		--clock clk_core=$(GRADE_PERIOD_NS) --plusargs-from $(GRADE_SRC)/patched/design.json \
		--output $(GRADE_SRC)/patched/lc_slice.json
	@rsync -r --checksum --delete $(GRADE_SRC)/patched/rtl $(GRADE_SRC)/patched/tb $(GRADE_SRC)/
	@for design in lc_top lc_slice; do \
	  cmp -s $(GRADE_SRC)/patched/$$design.json $(GRADE_SRC)/$$design.json || \
	    cp $(GRADE_SRC)/patched/$$design.json $(GRADE_SRC)/$$design.json; \
	done
	@echo "grade $(GRADE): release 1.3's sources in $(GRADE_SRC)"
else
grade-sources:
	@true
endif

# Hand-off of a grade against release 1.3's
# One slot of the chip floorplan takes either grade, so both levels' LEFs and
# pin orders must be release 1.3's byte for byte. Every other view is listed
# as equal or changed.
RELEASE_1_3_HANDOFF ?= build/eco/count_clear/handoff
GRADE_SAME := lc_slice/lc_slice.lef lc_slice/lc_slice_pins.csv lc_top/lc_top.lef lc_top/lc_top_pins.csv

.PHONY: grade-compare-handoff
grade-compare-handoff:
	@test -n "$(GRADE)" || { echo "FAIL no GRADE to compare with release 1.3"; exit 1; }
	@test -f $(RELEASE_1_3_HANDOFF)/MANIFEST.tsv || { echo "FAIL release 1.3's hand-off is not in $(RELEASE_1_3_HANDOFF)"; exit 1; }
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "FAIL the hand-off of $(GRADE) is not in $(HANDOFF_DIR); make handoff GRADE=$(GRADE) first"; exit 1; }
	@failed=0; \
	for file in $(GRADE_SAME); do \
	  python3 scripts/handoff_same.py $(RELEASE_1_3_HANDOFF)/$$file $(HANDOFF_DIR)/$$file --name "$$file of $(GRADE) against 1.3" || failed=1; \
	done; \
	for file in $$(cd $(RELEASE_1_3_HANDOFF) && find lc_slice lc_top -type f | sort); do \
	  case " $(GRADE_SAME) " in *" $$file "*) continue;; esac; \
	  if [ ! -f $(HANDOFF_DIR)/$$file ]; then echo "FAIL missing from $(GRADE): $$file"; failed=1; \
	  elif cmp -s $(RELEASE_1_3_HANDOFF)/$$file $(HANDOFF_DIR)/$$file; then echo "equal to 1.3: $$file"; \
	  else echo "changed from 1.3: $$file"; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "FAIL hand-off of $(GRADE) against release 1.3"; exit 1; fi; \
	echo "PASS hand-off of $(GRADE): LEFs and pin orders of both levels equal release 1.3's"

# Picture of a grade's routed top
.PHONY: grade-image
grade-image: doc/images/lc_top_$(GRADE)_routed.png

doc/images/lc_top_$(GRADE)_routed.png: $(BUILD)/lc_top/final/lc_top.odb flow/image.tcl
	@test -n "$(GRADE)" || { echo "FAIL no GRADE to draw"; exit 1; }
	@mkdir -p $(@D) $(BUILD)/lc_top/pnr/logs
	LEVEL=lc_top PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow TECH_TCL=$(TECH_TCL) \
	SLICE_VIEWS=$(SLICE_VIEWS) CORNER=SS IMAGE_DEF=$(BUILD)/lc_top/final/lc_top.def \
	IMAGE_FILE=$(BUILD)/lc_top/final/routed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/image.tcl > $(BUILD)/lc_top/pnr/logs/image_routed.log 2>&1
	convert $(BUILD)/lc_top/final/routed_full.png -resize $(IMAGE_WIDTH) -colors 32 PNG8:$@
