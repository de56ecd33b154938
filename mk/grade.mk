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

#
# A variant (make VARIANT=NAME) is release 1.3 at 1.0625 GHz with the
# patches, files and defines of variants/NAME/variant.mk added, the layout
# settings of flow/LEVEL/NAME.tcl and the configurations
# signoff/LEVEL-NAME.toml.

GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(wildcard eco/count_clear/*.patch) $(VARIANT_PATCHES)

.PHONY: grade-sources

ifneq ($(BUILD_NAME),)
# The grade's clk_core period in ns, for its design files
ifneq ($(GRADE),)
GRADE_PERIOD_NS := $(shell printf 'source constraints/$(GRADE).tcl\nputs [format %%.6f [expr {$$core_period / 1000.0}]]\n' | tclsh 2>&1)
GRADE_CLOCK := --clock clk_core=$(GRADE_PERIOD_NS)
endif

# Patched sources, rewritten only when their content changes, so that a
# stage that reads them is redone only for a change of content
grade-sources:
	@test -z "$(GRADE)" || test -f constraints/$(GRADE).tcl || { echo "FAIL no constraints/$(GRADE).tcl for GRADE=$(GRADE)"; exit 1; }
	@rm -rf $(GRADE_SRC)/patched && mkdir -p $(GRADE_SRC)/patched
	@cp -r rtl tb design.json designs $(GRADE_SRC)/patched/
	@for patch in $(GRADE_PATCHES); do \
	  patch -s -p0 -d $(GRADE_SRC)/patched < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(GRADE_SRC)/patched/design.json --sources $(GRADE_SRC) \
		$(GRADE_CLOCK) --output $(GRADE_SRC)/patched/lc_top.json
	@python3 scripts/eco_design.py $(GRADE_SRC)/patched/designs/lc_slice.json --sources $(GRADE_SRC) \
		$(GRADE_CLOCK) --plusargs-from $(GRADE_SRC)/patched/design.json \
		--output $(GRADE_SRC)/patched/lc_slice.json
	@rsync -r --checksum --delete $(GRADE_SRC)/patched/rtl $(GRADE_SRC)/patched/tb $(GRADE_SRC)/
	$(if $(VARIANT),@rm -rf $(RELEASE_1_3_SRC)/patched && mkdir -p $(RELEASE_1_3_SRC)/patched && \
	  cp -r rtl $(RELEASE_1_3_SRC)/patched/ && \
	  patch -s -p0 -d $(RELEASE_1_3_SRC)/patched < eco/count_clear/rtl.patch && \
	  rsync -r --checksum --delete $(RELEASE_1_3_SRC)/patched/rtl $(RELEASE_1_3_SRC)/)
	@for design in lc_top lc_slice; do \
	  cmp -s $(GRADE_SRC)/patched/$$design.json $(GRADE_SRC)/$$design.json || \
	    cp $(GRADE_SRC)/patched/$$design.json $(GRADE_SRC)/$$design.json; \
	done
	@echo "$(BUILD_NAME): release 1.3's sources in $(GRADE_SRC)"
else
grade-sources:
	@true
endif

# Equivalence of a variant's top with release 1.3's RTL
# The variant's own RTL keeps release 1.3's function. Its synthesized top is
# compared with release 1.3's RTL, with the slice a black box as in
# equiv-lc_top.
RELEASE_1_3_SRC := $(GRADE_SRC)/release_1_3
RELEASE_1_3_TOP_SOURCES := $(patsubst rtl/%,$(RELEASE_1_3_SRC)/rtl/%,$(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v)))
EQUIV_TOP_RELEASE_1_3 := $(BUILD)/eq/lc_top_release_1_3

.PHONY: equiv-release-1-3
equiv-release-1-3: synth-lc_top
	@test -n "$(VARIANT)" || { echo "FAIL no VARIANT to compare with release 1.3's RTL"; exit 1; }
	@$(call digest,$(EQUIV_TOP_RELEASE_1_3).sha256,$(TOP_SYNTH)/lc_top.v $(TOP_SYNTH)/inputs.sha256 $(RELEASE_1_3_TOP_SOURCES) tools/tools.mk,$(EQUIV_VERSION) $(TOP_CLOCKS) $(TOP_RESETS))
	@if $(call changed,$(EQUIV_TOP_RELEASE_1_3).sha256); then \
	  echo "equivalence of the $(VARIANT) lc_top with release 1.3's RTL"; \
	  $(call equiv_level,lc_top,$(TOP_SYNTH)/lc_top.v,$(TOP_SYNTH)/stages,$(EQUIV_TOP_RELEASE_1_3),$(RELEASE_1_3_TOP_SOURCES),$(TOP_CLOCKS),,lc_slice,$(TOP_RESETS)) && \
	  $(call keep,$(EQUIV_TOP_RELEASE_1_3).sha256); \
	else echo "equiv-release-1-3: up to date"; fi

# Hand-off of a grade or variant against release 1.3's
# One slot of the chip floorplan takes any grade or variant, so both levels' LEFs and
# pin orders must be release 1.3's byte for byte. Every other view is listed
# as equal or changed.
RELEASE_1_3_HANDOFF ?= build/eco/count_clear/handoff
GRADE_SAME := lc_slice/lc_slice.lef lc_slice/lc_slice_pins.csv lc_top/lc_top.lef lc_top/lc_top_pins.csv

.PHONY: grade-compare-handoff
grade-compare-handoff:
	@test -n "$(BUILD_NAME)" || { echo "FAIL no GRADE or VARIANT to compare with release 1.3"; exit 1; }
	@test -f $(RELEASE_1_3_HANDOFF)/MANIFEST.tsv || { echo "FAIL release 1.3's hand-off is not in $(RELEASE_1_3_HANDOFF)"; exit 1; }
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "FAIL the hand-off of $(BUILD_NAME) is not in $(HANDOFF_DIR); make handoff GRADE=$(GRADE) VARIANT=$(VARIANT) first"; exit 1; }
	@failed=0; \
	for file in $(GRADE_SAME); do \
	  python3 scripts/handoff_same.py $(RELEASE_1_3_HANDOFF)/$$file $(HANDOFF_DIR)/$$file --name "$$file of $(BUILD_NAME) against 1.3" || failed=1; \
	done; \
	for file in $$(cd $(RELEASE_1_3_HANDOFF) && find lc_slice lc_top -type f | sort); do \
	  case " $(GRADE_SAME) " in *" $$file "*) continue;; esac; \
	  if [ ! -f $(HANDOFF_DIR)/$$file ]; then echo "FAIL missing from $(BUILD_NAME): $$file"; failed=1; \
	  elif cmp -s $(RELEASE_1_3_HANDOFF)/$$file $(HANDOFF_DIR)/$$file; then echo "equal to 1.3: $$file"; \
	  else echo "changed from 1.3: $$file"; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "FAIL hand-off of $(BUILD_NAME) against release 1.3"; exit 1; fi; \
	echo "PASS hand-off of $(BUILD_NAME): LEFs and pin orders of both levels equal release 1.3's"

# Picture of a grade's or variant's routed top
.PHONY: grade-image
grade-image: doc/images/lc_top_$(BUILD_NAME)_routed.png

doc/images/lc_top_$(BUILD_NAME)_routed.png: $(BUILD)/lc_top/final/lc_top.odb flow/image.tcl
	@test -n "$(BUILD_NAME)" || { echo "FAIL no GRADE or VARIANT to draw"; exit 1; }
	@mkdir -p $(@D) $(BUILD)/lc_top/pnr/logs
	LEVEL=lc_top PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow TECH_TCL=$(TECH_TCL) \
	SLICE_VIEWS=$(SLICE_VIEWS) CORNER=SS IMAGE_DEF=$(BUILD)/lc_top/final/lc_top.def IMAGE_HIDE_LAYERS='$(IMAGE_HIDE_lc_top)' \
	IMAGE_FILE=$(BUILD)/lc_top/final/routed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/image.tcl > $(BUILD)/lc_top/pnr/logs/image_routed.log 2>&1
	convert $(BUILD)/lc_top/final/routed_full.png -resize $(IMAGE_WIDTH) -colors 32 PNG8:$@
