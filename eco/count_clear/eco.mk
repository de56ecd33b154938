# ECO count_clear on the routed top of release 1.2
# The RTL, the bench and the design file are patched in copies under the
# build folder, so that rtl/ and tb/ keep building release 1.2.
ECO_COUNT_CLEAR := $(BUILD)/eco/count_clear
ECO_COUNT_CLEAR_SRC := $(ECO_COUNT_CLEAR)/src
ECO_COUNT_CLEAR_PATCHES := $(wildcard eco/count_clear/*.patch)
ECO_COUNT_CLEAR_SOURCES = $(addprefix $(ECO_COUNT_CLEAR_SRC)/,$(TOP_SOURCES))
ECO_COUNT_CLEAR_SYNTH := $(ECO_COUNT_CLEAR)/lc_top/synth

.PHONY: eco-count-clear-sources eco-count-clear-synth

# Patched sources, rewritten only when their content changes
eco-count-clear-sources:
	@rm -rf $(ECO_COUNT_CLEAR)/patched && mkdir -p $(ECO_COUNT_CLEAR)/patched
	@cp -r rtl tb design.json $(ECO_COUNT_CLEAR)/patched/
	@for patch in $(ECO_COUNT_CLEAR_PATCHES); do \
	  patch -s -p0 -d $(ECO_COUNT_CLEAR)/patched < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO_COUNT_CLEAR)/patched/design.json --sources $(ECO_COUNT_CLEAR_SRC) \
		--output $(ECO_COUNT_CLEAR)/patched/lc_top.json
	@mkdir -p $(ECO_COUNT_CLEAR_SRC)
	@rsync -r --checksum --delete $(ECO_COUNT_CLEAR)/patched/rtl $(ECO_COUNT_CLEAR)/patched/tb $(ECO_COUNT_CLEAR_SRC)/
	@cmp -s $(ECO_COUNT_CLEAR)/patched/lc_top.json $(ECO_COUNT_CLEAR)/lc_top.json || \
		cp $(ECO_COUNT_CLEAR)/patched/lc_top.json $(ECO_COUNT_CLEAR)/lc_top.json
	@echo "eco count_clear: sources patched"

# Synthesis of the changed RTL with the top's own settings
eco-count-clear-synth: tech eco-count-clear-sources
	@$(call digest,$(ECO_COUNT_CLEAR_SYNTH)/inputs.sha256,$(ECO_COUNT_CLEAR_SOURCES) $(TOP_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(TOP_SYNTH_OPTIONS))
	@if $(call changed,$(ECO_COUNT_CLEAR_SYNTH)/inputs.sha256); then \
	  echo "synthesis of the changed lc_top"; \
	  $(call synth_level,lc_top,$(ECO_COUNT_CLEAR_SYNTH),$(TOP_SDC),$(ECO_COUNT_CLEAR_SOURCES),$(TOP_SYNTH_OPTIONS)) && \
	  $(call synth_counts,$(ECO_COUNT_CLEAR_SYNTH),lc_top) && \
	  $(call keep,$(ECO_COUNT_CLEAR_SYNTH)/inputs.sha256); \
	else echo "eco-count-clear-synth: up to date"; fi
