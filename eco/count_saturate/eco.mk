# ECO count_saturate on the routed top of the spare-cell base
# The change is made in metal alone: spare cells of the base take the new
# logic and only the changed nets are routed, on M1 to M4. The base is build
# variant sp, whose folder is BUILD when make runs with VARIANT=sp.
ECO_COUNT_SATURATE_VARIANT := sp
ECO_COUNT_SATURATE_BASE ?= $(if $(filter $(ECO_COUNT_SATURATE_VARIANT),$(VARIANT)),$(BUILD),build/$(ECO_COUNT_SATURATE_VARIANT))
ECO_COUNT_SATURATE ?= $(ECO_COUNT_SATURATE_BASE)/eco/count_saturate
ECO_COUNT_SATURATE_PNR := $(ECO_COUNT_SATURATE)/lc_top/pnr
ECO_COUNT_SATURATE_FINAL := $(ECO_COUNT_SATURATE)/lc_top/final

# The base's routed top, technology and slice, read and never made from here
ECO_COUNT_SATURATE_START := $(ECO_COUNT_SATURATE_BASE)/lc_top/final/lc_top
ECO_COUNT_SATURATE_TECH := $(ECO_COUNT_SATURATE_BASE)/tech
ECO_COUNT_SATURATE_VIEWS := $(ECO_COUNT_SATURATE_BASE)/lc_slice/pnr/views
ECO_COUNT_SATURATE_SLICE_GDS := $(ECO_COUNT_SATURATE_BASE)/lc_slice/final/lc_slice.gds
ECO_COUNT_SATURATE_LEFS = $$(cat $(ECO_COUNT_SATURATE_TECH)/lefs.txt) $(ECO_COUNT_SATURATE_VIEWS)/lc_slice.lef

# Patch and its limits
# A gate takes the nearest free spare of its kind within the reach of its
# anchor, which is the spare plan's own reach. The changed nets are routed
# no higher than the top layer.
ECO_COUNT_SATURATE_PATCH := eco/count_saturate/patch.tsv
ECO_COUNT_SATURATE_REACH ?= 20
ECO_COUNT_SATURATE_TOP_LAYER := M4

ECO_COUNT_SATURATE_SCRIPTS := scripts/saturate_patch.py scripts/eco_route_map.py scripts/eco_route_def.py \
	flow/eco_spares.tcl scripts/eco_route_alone.tcl scripts/eco_route_splice.py scripts/eco_route_final.tcl \
	scripts/eco_route_figures.py
ECO_COUNT_SATURATE_INPUTS = $(ECO_COUNT_SATURATE_START).odb $(ECO_COUNT_SATURATE_START).def $(ECO_COUNT_SATURATE_START).v \
	$(ECO_COUNT_SATURATE_PATCH) $(ECO_COUNT_SATURATE_SCRIPTS) $(FLOW_DIR)/stage.tcl $(FLOW_DIR)/lc_top/settings.tcl \
	$(FLOW_DIR)/lc_top/$(ECO_COUNT_SATURATE_VARIANT).tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/stage_report.tcl \
	$(LAYOUT_HOOKS) $(SDC_lc_top) $(ECO_COUNT_SATURATE_TECH)/tech.tcl $(ECO_COUNT_SATURATE_TECH)/layer_rc.tcl \
	$(ECO_COUNT_SATURATE_VIEWS)/lc_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_COUNT_SATURATE_VIEWS)/lc_slice_$(corner).lib)

# One session of the router through the flow's stage runner
# eco_count_saturate_stage(script, input database, output stem, log name, more variables)
ECO_COUNT_SATURATE_THREADS ?= 4
define eco_count_saturate_stage
LEVEL=lc_top LC_VARIANT=$(ECO_COUNT_SATURATE_VARIANT) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
TECH_TCL=$(ECO_COUNT_SATURATE_TECH)/tech.tcl THREADS=$(ECO_COUNT_SATURATE_THREADS) CORNER=SS \
SDC_FILE=$(SDC_lc_top) SLICE_VIEWS=$(ECO_COUNT_SATURATE_VIEWS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
STAGE_SCRIPT=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) STAGE_NAME=$(4) REPORT_DIR=$(ECO_COUNT_SATURATE_PNR)/reports \
ECO_NETS=$(ECO_COUNT_SATURATE_PNR)/nets.tsv ECO_KEPT=$(ECO_COUNT_SATURATE_PNR)/kept.tsv $(5) \
$(PNR) $(FLOW_DIR)/stage.tcl < /dev/null > $(ECO_COUNT_SATURATE_PNR)/logs/$(4).log 2>&1 \
|| { tail -n 20 $(ECO_COUNT_SATURATE_PNR)/logs/$(4).log; echo "FAIL eco count_saturate: $(4) stopped"; exit 1; }
endef

.PHONY: eco-count-saturate eco-count-saturate-patch test-eco-count-saturate \
	eco-count-saturate-sources eco-count-saturate-synth

# Changed RTL and bench, for sign-off (signoff/lc_top-eco2.toml): release
# 1.3's sources with the base's patches and this change's, patched in a copy
# and rewritten only when their content changes
ECO_COUNT_SATURATE_SRC := $(ECO_COUNT_SATURATE)/src
ECO_COUNT_SATURATE_VARIANT_MK := variants/$(ECO_COUNT_SATURATE_VARIANT)/variant.mk
ECO_COUNT_SATURATE_PATCHES := $(wildcard eco/count_clear/*.patch) \
	$(shell sed -n 's/^VARIANT_PATCHES := //p' $(ECO_COUNT_SATURATE_VARIANT_MK)) $(wildcard eco/count_saturate/*.patch)
ECO_COUNT_SATURATE_DEFINES := $(shell sed -n 's/^VARIANT_DEFINES := //p' $(ECO_COUNT_SATURATE_VARIANT_MK))
ECO_COUNT_SATURATE_SOURCES := $(addprefix $(ECO_COUNT_SATURATE_SRC)/,$(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v) \
	$(shell sed -n 's/^VARIANT_TOP_FILES := //p' $(ECO_COUNT_SATURATE_VARIANT_MK))))
ECO_COUNT_SATURATE_SYNTH := $(ECO_COUNT_SATURATE)/lc_top/synth
ECO_COUNT_SATURATE_SYNTH_OPTIONS := -resets 'rst_core_n rst_bus_n rst_reg_n' -blackboxes lc_slice \
	-defines '$(ECO_COUNT_SATURATE_DEFINES)'

eco-count-saturate-sources:
	@rm -rf $(ECO_COUNT_SATURATE)/patched && mkdir -p $(ECO_COUNT_SATURATE)/patched
	@cp -r rtl tb design.json $(ECO_COUNT_SATURATE)/patched/
	@for patch in $(ECO_COUNT_SATURATE_PATCHES); do \
	  patch -s -p0 -d $(ECO_COUNT_SATURATE)/patched < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO_COUNT_SATURATE)/patched/design.json --sources $(ECO_COUNT_SATURATE_SRC) \
		--output $(ECO_COUNT_SATURATE)/patched/lc_top.json
	@mkdir -p $(ECO_COUNT_SATURATE_SRC)
	@rsync -r --checksum --delete $(ECO_COUNT_SATURATE)/patched/rtl $(ECO_COUNT_SATURATE)/patched/tb $(ECO_COUNT_SATURATE_SRC)/
	@cmp -s $(ECO_COUNT_SATURATE)/patched/lc_top.json $(ECO_COUNT_SATURATE)/lc_top.json || \
		cp $(ECO_COUNT_SATURATE)/patched/lc_top.json $(ECO_COUNT_SATURATE)/lc_top.json
	@echo "eco count_saturate: sources patched"

# Synthesis of the changed RTL with the base's settings
eco-count-saturate-synth: tech eco-count-saturate-sources
	@$(call digest,$(ECO_COUNT_SATURATE_SYNTH)/inputs.sha256,$(ECO_COUNT_SATURATE_SOURCES) $(TOP_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(ECO_COUNT_SATURATE_SYNTH_OPTIONS))
	@if $(call changed,$(ECO_COUNT_SATURATE_SYNTH)/inputs.sha256); then \
	  echo "synthesis of the changed lc_top"; \
	  $(call synth_level,lc_top,$(ECO_COUNT_SATURATE_SYNTH),$(TOP_SDC),$(ECO_COUNT_SATURATE_SOURCES),$(ECO_COUNT_SATURATE_SYNTH_OPTIONS)) && \
	  $(call synth_counts,$(ECO_COUNT_SATURATE_SYNTH),lc_top) && \
	  $(call keep,$(ECO_COUNT_SATURATE_SYNTH)/inputs.sha256); \
	else echo "eco-count-saturate-synth: up to date"; fi

# The committed patch, written again from the base's netlist
eco-count-saturate-patch:
	python3 scripts/saturate_patch.py $(ECO_COUNT_SATURATE_START).v --output $(ECO_COUNT_SATURATE_PATCH)

# Map, rewire, route alone, splice, check and time, then the GDS. The layout
# steps run again whenever an input changed, and the GDS when the layout did.
eco-count-saturate:
	@for file in $(ECO_COUNT_SATURATE_START).odb $(ECO_COUNT_SATURATE_START).def $(ECO_COUNT_SATURATE_SLICE_GDS); do \
	  test -f $$file || { echo "FAIL no $$file: build the base with make signoff VARIANT=$(ECO_COUNT_SATURATE_VARIANT)"; exit 1; }; \
	done
	@mkdir -p $(ECO_COUNT_SATURATE_PNR)/logs $(ECO_COUNT_SATURATE_PNR)/reports $(ECO_COUNT_SATURATE_FINAL)
	@$(call digest,$(ECO_COUNT_SATURATE_FINAL)/lc_top.sha256,$(ECO_COUNT_SATURATE_INPUTS),$(ECO_COUNT_SATURATE_REACH) $(ECO_COUNT_SATURATE_TOP_LAYER))
	@if $(call changed,$(ECO_COUNT_SATURATE_FINAL)/lc_top.sha256) || [ ! -f $(ECO_COUNT_SATURATE_FINAL)/lc_top.odb ]; then \
	  rm -f $(ECO_COUNT_SATURATE_FINAL)/lc_top.odb $(ECO_COUNT_SATURATE_FINAL)/figures.txt; \
	  echo "eco count_saturate: patch"; \
	  python3 scripts/saturate_patch.py $(ECO_COUNT_SATURATE_START).v --output $(ECO_COUNT_SATURATE_PNR)/patch.tsv; \
	  cmp -s $(ECO_COUNT_SATURATE_PNR)/patch.tsv $(ECO_COUNT_SATURATE_PATCH) || \
	    { echo "FAIL $(ECO_COUNT_SATURATE_PATCH) is not what scripts/saturate_patch.py writes from the base's netlist (make eco-count-saturate-patch)"; exit 1; }; \
	  echo "eco count_saturate: map"; \
	  python3 scripts/eco_route_map.py $(ECO_COUNT_SATURATE_PATCH) $(ECO_COUNT_SATURATE_START).def \
	    --lef $(ECO_COUNT_SATURATE_LEFS) --reach $(ECO_COUNT_SATURATE_REACH) \
	    --table $(ECO_COUNT_SATURATE_PNR)/mapping.tsv --rst $(ECO_COUNT_SATURATE_PNR)/mapping.rst \
	    --edits $(ECO_COUNT_SATURATE_PNR)/edits.tsv; \
	  echo "eco count_saturate: 16_rewire"; \
	  $(call eco_count_saturate_stage,flow/eco_spares.tcl,$(ECO_COUNT_SATURATE_START).odb,$(ECO_COUNT_SATURATE_PNR)/16_rewire,16_rewire,\
	    ECO_EDITS=$(ECO_COUNT_SATURATE_PNR)/edits.tsv ECO_TOP_LAYER=$(ECO_COUNT_SATURATE_TOP_LAYER)); \
	  grep "^Spare patch" $(ECO_COUNT_SATURATE_PNR)/logs/16_rewire.log; \
	  echo "eco count_saturate: 17_route_alone"; \
	  $(call eco_count_saturate_stage,scripts/eco_route_alone.tcl,,,17_route_alone,\
	    ECO_DEF=$(ECO_COUNT_SATURATE_PNR)/16_rewire.def ECO_ROUTED=$(ECO_COUNT_SATURATE_PNR)/17_route_alone.def \
	    ECO_TOP_LAYER=$(ECO_COUNT_SATURATE_TOP_LAYER)); \
	  grep "^Route alone" $(ECO_COUNT_SATURATE_PNR)/logs/17_route_alone.log; \
	  echo "eco count_saturate: 18_splice"; \
	  python3 scripts/eco_route_splice.py $(ECO_COUNT_SATURATE_PNR)/16_rewire.def $(ECO_COUNT_SATURATE_PNR)/17_route_alone.def \
	    $(ECO_COUNT_SATURATE_PNR)/nets.tsv --lef $(ECO_COUNT_SATURATE_LEFS) --top-layer $(ECO_COUNT_SATURATE_TOP_LAYER) \
	    --output $(ECO_COUNT_SATURATE_PNR)/18_splice.def; \
	  echo "eco count_saturate: 19_final"; \
	  $(call eco_count_saturate_stage,scripts/eco_route_final.tcl,,$(ECO_COUNT_SATURATE_FINAL)/lc_top,19_final,\
	    ECO_DEF=$(ECO_COUNT_SATURATE_PNR)/18_splice.def); \
	  grep "^changed paths" $(ECO_COUNT_SATURATE_PNR)/logs/19_final.log; \
	  python3 scripts/eco_route_figures.py $(ECO_COUNT_SATURATE_START).def $(ECO_COUNT_SATURATE_FINAL)/lc_top.def \
	    --lef $(ECO_COUNT_SATURATE_LEFS) --mapping $(ECO_COUNT_SATURATE_PNR)/mapping.tsv \
	    --paths $(ECO_COUNT_SATURATE_PNR)/reports/eco_paths.rpt --output $(ECO_COUNT_SATURATE_FINAL)/figures.txt; \
	  $(call keep,$(ECO_COUNT_SATURATE_FINAL)/lc_top.sha256); \
	else cat $(ECO_COUNT_SATURATE_FINAL)/figures.txt; fi
	@$(call digest,$(ECO_COUNT_SATURATE_FINAL)/gds.sha256,$(ECO_COUNT_SATURATE_FINAL)/lc_top.def $(FINAL_GDS_INPUTS) \
		$(ECO_COUNT_SATURATE_SLICE_GDS) $(ECO_COUNT_SATURATE_VIEWS)/lc_slice.lef,)
	@if $(call changed,$(ECO_COUNT_SATURATE_FINAL)/gds.sha256) || [ ! -f $(ECO_COUNT_SATURATE_FINAL)/lc_top.gds ]; then \
	  echo "eco count_saturate: gds"; \
	  klayout -zz -r $(FLOW_DIR)/merge_gds.py \
	    -rd def_file=$(ECO_COUNT_SATURATE_FINAL)/lc_top.def -rd out=$(ECO_COUNT_SATURATE_FINAL)/lc_top.gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_list=$(ECO_COUNT_SATURATE_TECH)/lefs.txt \
	    -rd cell_gds='$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)' \
	    -rd block_lefs='$(ECO_COUNT_SATURATE_VIEWS)/lc_slice.lef' -rd block_gds='$(ECO_COUNT_SATURATE_SLICE_GDS)' \
	    -rd allow_empty='fakeram.*' \
	    > $(ECO_COUNT_SATURATE_PNR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_COUNT_SATURATE_PNR)/logs/gds.log; exit 1; }; \
	  $(call keep,$(ECO_COUNT_SATURATE_FINAL)/gds.sha256); \
	fi
	@echo "eco count_saturate: $(ECO_COUNT_SATURATE_FINAL)/lc_top.gds"

# The mapping stops on a gate without a spare in reach: a spare 2.4 um from
# its register is out of reach at 1 um and in reach at the plan's 20 um
ECO_COUNT_SATURATE_CASE := tests/cases/eco_spares_reach
test-eco-count-saturate:
	@mkdir -p $(BUILD)/test/eco_spares_reach
	@python3 scripts/eco_route_map.py $(ECO_COUNT_SATURATE_CASE)/patch.tsv $(ECO_COUNT_SATURATE_CASE)/layout.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --reach 20 \
		--table $(BUILD)/test/eco_spares_reach/mapping.tsv --edits $(BUILD)/test/eco_spares_reach/edits.tsv
	@if python3 scripts/eco_route_map.py $(ECO_COUNT_SATURATE_CASE)/patch.tsv $(ECO_COUNT_SATURATE_CASE)/layout.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --reach 1 \
		--table $(BUILD)/test/eco_spares_reach/mapping.tsv --edits $(BUILD)/test/eco_spares_reach/edits.tsv \
		> $(BUILD)/test/eco_spares_reach/stop.log 2>&1; then \
	  echo "FAIL the mapping went on with no spare within 1 um"; exit 1; \
	fi
	@grep -q "no free or2 spare within 1 um of count_saturate_in_next0" $(BUILD)/test/eco_spares_reach/stop.log || \
		{ cat $(BUILD)/test/eco_spares_reach/stop.log; echo "FAIL the mapping stopped for another reason"; exit 1; }
	@echo "PASS the mapping stops on a gate with no spare in reach"
	@mkdir -p $(BUILD)/test/mark_spares_bad
	@if python3 scripts/mark_spares.py tests/cases/mark_spares_bad/layout.def tests/cases/mark_spares_bad/layout.def \
		/dev/null --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--mapping tests/cases/mark_spares_bad/mapping.tsv --nets tests/cases/mark_spares_bad/nets.tsv \
		--output $(BUILD)/test/mark_spares_bad/marked.png > $(BUILD)/test/mark_spares_bad/marks.log 2>&1; then \
	  echo "FAIL the spare marks passed a layout without spares"; exit 1; \
	fi
	@for line in "no spare cell (spare_\*)" "maps no gate onto a spare" "lists no changed net"; do \
	  grep -q "^FAIL spare marks: .*$$line" $(BUILD)/test/mark_spares_bad/marks.log || \
	    { cat $(BUILD)/test/mark_spares_bad/marks.log; echo "FAIL the spare marks did not say: $$line"; exit 1; }; \
	done
	@echo "PASS the spare marks stop on a layout without spares, mapping or changed nets"

# Sign-off of the changed top against the base, then the own checks of the
# changed top: flat timing and clock arrivals with the base's slice in place,
# and the SLVT share of the final layouts. Every step runs, and make fails at
# the end if any failed.
ECO_COUNT_SATURATE_CHECKS := $(ECO_COUNT_SATURATE)/checks
ECO_COUNT_SATURATE_CHECK_VARS = TIMING_BUILD=$(ECO_COUNT_SATURATE)/timing CHECKS_BUILD=$(ECO_COUNT_SATURATE_CHECKS) \
	SIGNOFF_RUN_lc_top=$(ECO_COUNT_SATURATE_SIGNOFF) FLAT_LAYOUT_lc_top=$(ECO_COUNT_SATURATE_FINAL)/lc_top.def \
	VT_DEF_lc_slice=$(ECO_COUNT_SATURATE_BASE)/lc_slice/final/lc_slice.def VT_DEF_lc_top=$(ECO_COUNT_SATURATE_FINAL)/lc_top.def \
	VT_DEPENDS=

.PHONY: eco-count-saturate-signoff eco-count-saturate-checks
eco-count-saturate-signoff: eco-count-saturate-synth
	@failed=""; \
	signoff run signoff/lc_top-eco2.toml -D build=$(ECO_COUNT_SATURATE_BASE) -D eco_build=$(ECO_COUNT_SATURATE) \
	  --out $(ECO_COUNT_SATURATE_SIGNOFF) $(SIGNOFF_FLAGS) || failed="$$failed lc_top-eco2"; \
	$(MAKE) --no-print-directory eco-count-saturate-checks || failed="$$failed eco-count-saturate-checks"; \
	if [ -n "$$failed" ]; then echo "eco count_saturate sign-off: failed:$$failed"; exit 1; fi

eco-count-saturate-checks:
	@mkdir -p $(ECO_COUNT_SATURATE_CHECKS); failed=""; \
	for target in $(addprefix flat-timing-,$(FLAT_CORNERS)) $(addprefix clock-arrivals-lc_top-,$(ARRIVAL_CORNERS)); do \
	  $(MAKE) --no-print-directory $$target $(ECO_COUNT_SATURATE_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory check-vt-share $(ECO_COUNT_SATURATE_CHECK_VARS) | tee $(ECO_COUNT_SATURATE_CHECKS)/vt_share.txt \
	  || failed="$$failed check-vt-share"; \
	if [ -n "$$failed" ]; then echo "eco count_saturate checks: failed:$$failed"; exit 1; fi; \
	echo "eco count_saturate checks: every check passed"
