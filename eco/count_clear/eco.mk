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

# Layout of the change, on release 1.2's routed and filled top
# The start database and the slice's views are read from the base build and
# never made from here, so that no rule of the base build can run.
ECO_COUNT_CLEAR_PNR := $(ECO_COUNT_CLEAR)/lc_top/pnr
ECO_COUNT_CLEAR_FINAL := $(ECO_COUNT_CLEAR)/lc_top/final
ECO_COUNT_CLEAR_START := $(BUILD)/lc_top/pnr/17_eco.odb
ECO_COUNT_CLEAR_VIEWS := $(SLICE_VIEWS)/lc_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/lc_slice_$(corner).lib)
ECO_COUNT_CLEAR_STAGE_INPUTS = $(call common_inputs,lc_top) $(call corner_inputs,lc_top) $(ECO_COUNT_CLEAR_VIEWS)

# Registers whose next state the RTL change alters: the outcome and reject
# counts, and the two bits of the identifier that differ (0x4C430001 to
# 0x4C430002) in the read stage of the control group
ECO_COUNT_CLEAR_CHANGED := \
	$(foreach count,count_in count_out count_unobserved,$(foreach bit,0 1 2 3 4 5 6 7 8 9,u_estimator.$(count)[$(bit)]/D)) \
	$(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_refit.reject_count[$(bit)]/D) \
	u_reg_file.control_stage[0]/D u_reg_file.control_stage[1]/D

ECO_COUNT_CLEAR_LIBS = $$(cat $(TECH_DIR)/libs_slow.txt $(TECH_DIR)/macro_libs.txt) $(SLICE_VIEWS)/lc_slice_SS.lib

# One layout stage through the flow's stage runner
# eco_count_clear_stage(script, input database, output stem, log name)
define eco_count_clear_stage
mkdir -p $(ECO_COUNT_CLEAR_PNR)/logs $(ECO_COUNT_CLEAR_PNR)/reports $(dir $(3)) && \
LEVEL=lc_top FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_TCL=$(TECH_TCL) THREADS=$(PNR_THREADS) \
CORNER=SS NETLIST=$(ECO_COUNT_CLEAR_SYNTH)/lc_top.v SDC_FILE=$(SDC_lc_top) SLICE_VIEWS=$(SLICE_VIEWS) \
STAGE_SCRIPT=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) LAYOUT_HOOKS=$(LAYOUT_HOOKS) STAGE_NAME=$(4) \
REPORT_DIR=$(ECO_COUNT_CLEAR_PNR)/reports TARGET=$(3).odb ECO_CONES=$(ECO_COUNT_CLEAR_PNR)/cones.tsv \
VIEW_SPEF=$(SLICE_PARASITICS)/parasitics/SS.spef \
$(PNR) $(FLOW_DIR)/stage.tcl < /dev/null > $(ECO_COUNT_CLEAR_PNR)/logs/$(4).log 2>&1 \
|| { tail -n 30 $(ECO_COUNT_CLEAR_PNR)/logs/$(4).log; exit 1; }
endef

.PHONY: eco-count-clear eco-count-clear-cones

# Cones of the changed registers, found by comparing the two syntheses and
# checked against the list above
eco-count-clear-cones: eco-count-clear-synth
	@$(call digest,$(ECO_COUNT_CLEAR_PNR)/cones.sha256,$(TOP_SYNTH)/lc_top.v $(ECO_COUNT_CLEAR_SYNTH)/lc_top.v scripts/eco_cones.py,$(ECO_COUNT_CLEAR_CHANGED))
	@if $(call changed,$(ECO_COUNT_CLEAR_PNR)/cones.sha256); then \
	  echo "eco count_clear: cones"; \
	  python3 scripts/eco_cones.py $(TOP_SYNTH)/lc_top.v $(ECO_COUNT_CLEAR_SYNTH)/lc_top.v \
	    --liberty $(ECO_COUNT_CLEAR_LIBS) --prefix count_clear_ \
	    --expect $(foreach root,$(ECO_COUNT_CLEAR_CHANGED),'$(root)') \
	    --patch $(ECO_COUNT_CLEAR_PNR)/cones.tsv --report $(ECO_COUNT_CLEAR_PNR)/cones.txt && \
	  $(call keep,$(ECO_COUNT_CLEAR_PNR)/cones.sha256); \
	else echo "eco-count-clear-cones: up to date"; fi

# Patch, timing repair, final figures and GDS, each stage redone only when
# its inputs changed
eco-count-clear: eco-count-clear-cones
	@$(call digest,$(ECO_COUNT_CLEAR_PNR)/16_patch.sha256,$(ECO_COUNT_CLEAR_START) $(ECO_COUNT_CLEAR_PNR)/cones.tsv scripts/eco_patch.tcl $(ECO_COUNT_CLEAR_STAGE_INPUTS),$(PNR_THREADS))
	@if $(call changed,$(ECO_COUNT_CLEAR_PNR)/16_patch.sha256) || [ ! -f $(ECO_COUNT_CLEAR_PNR)/16_patch.odb ]; then \
	  echo "eco count_clear: 16_patch"; \
	  $(call eco_count_clear_stage,scripts/eco_patch.tcl,$(ECO_COUNT_CLEAR_START),$(ECO_COUNT_CLEAR_PNR)/16_patch,16_patch) && \
	  $(call keep,$(ECO_COUNT_CLEAR_PNR)/16_patch.sha256); \
	fi
	@$(call digest,$(ECO_COUNT_CLEAR_PNR)/17_eco.sha256,$(ECO_COUNT_CLEAR_PNR)/16_patch.odb $(FLOW_DIR)/eco.tcl $(ECO_COUNT_CLEAR_STAGE_INPUTS),$(PNR_THREADS))
	@if $(call changed,$(ECO_COUNT_CLEAR_PNR)/17_eco.sha256) || [ ! -f $(ECO_COUNT_CLEAR_PNR)/17_eco.odb ]; then \
	  echo "eco count_clear: 17_eco"; \
	  $(call eco_count_clear_stage,$(FLOW_DIR)/eco.tcl,$(ECO_COUNT_CLEAR_PNR)/16_patch.odb,$(ECO_COUNT_CLEAR_PNR)/17_eco,17_eco) && \
	  $(call keep,$(ECO_COUNT_CLEAR_PNR)/17_eco.sha256); \
	fi
	@$(call digest,$(ECO_COUNT_CLEAR_FINAL)/lc_top.sha256,$(ECO_COUNT_CLEAR_PNR)/17_eco.odb $(FLOW_DIR)/final.tcl $(ECO_COUNT_CLEAR_STAGE_INPUTS),$(PNR_THREADS))
	@if $(call changed,$(ECO_COUNT_CLEAR_FINAL)/lc_top.sha256) || [ ! -f $(ECO_COUNT_CLEAR_FINAL)/lc_top.odb ]; then \
	  echo "eco count_clear: final"; \
	  $(call eco_count_clear_stage,$(FLOW_DIR)/final.tcl,$(ECO_COUNT_CLEAR_PNR)/17_eco.odb,$(ECO_COUNT_CLEAR_FINAL)/lc_top,17_final) && \
	  $(call keep,$(ECO_COUNT_CLEAR_FINAL)/lc_top.sha256); \
	fi
	@$(call digest,$(ECO_COUNT_CLEAR_FINAL)/gds.sha256,$(ECO_COUNT_CLEAR_FINAL)/lc_top.def $(FINAL_GDS_INPUTS) $(SLICE_GDS) $(SLICE_VIEWS)/lc_slice.lef,)
	@if $(call changed,$(ECO_COUNT_CLEAR_FINAL)/gds.sha256) || [ ! -f $(ECO_COUNT_CLEAR_FINAL)/lc_top.gds ]; then \
	  echo "eco count_clear: gds"; \
	  klayout -zz -r $(FLOW_DIR)/merge_gds.py \
	    -rd def_file=$(ECO_COUNT_CLEAR_FINAL)/lc_top.def -rd out=$(ECO_COUNT_CLEAR_FINAL)/lc_top.gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_list=$(TECH_DIR)/lefs.txt \
	    -rd cell_gds='$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)' \
	    -rd block_lefs='$(SLICE_VIEWS)/lc_slice.lef' -rd block_gds='$(SLICE_GDS)' -rd allow_empty='fakeram.*' \
	    > $(ECO_COUNT_CLEAR_PNR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_COUNT_CLEAR_PNR)/logs/gds.log; exit 1; }; \
	  $(call keep,$(ECO_COUNT_CLEAR_FINAL)/gds.sha256); \
	fi
	@tail -n 4 $(ECO_COUNT_CLEAR_PNR)/reports/17_eco.rpt
	@echo "eco count_clear: $(ECO_COUNT_CLEAR_FINAL)/lc_top.gds"

# Sign-off of the changed top against release 1.2's, then the own checks of
# the changed top. Both run, and make fails at the end if either failed.
eco-count-clear-signoff:
	@failed=""; \
	signoff run signoff/lc_top.eco1.toml $(SIGNOFF_VARS) -D eco_build=$(ECO_COUNT_CLEAR) --out $(ECO_COUNT_CLEAR_SIGNOFF) $(SIGNOFF_FLAGS) \
	  || failed="$$failed lc_top-eco1"; \
	$(MAKE) --no-print-directory eco-count-clear-checks || failed="$$failed eco-count-clear-checks"; \
	if [ -n "$$failed" ]; then echo "eco count_clear sign-off: failed:$$failed"; exit 1; fi
.PHONY: eco-count-clear-signoff

# Own checks of the changed top
# Flat timing and the top's clock arrivals read the changed top's sign-off
# run with the base build's slice in place. The SLVT share is that of each
# level's final layout. Every check runs, and make fails at the end if any
# failed.
ECO_COUNT_CLEAR_CHECKS := $(ECO_COUNT_CLEAR)/checks
ECO_COUNT_CLEAR_CHECK_VARS = TIMING_BUILD=$(ECO_COUNT_CLEAR)/timing CHECKS_BUILD=$(ECO_COUNT_CLEAR_CHECKS) \
	SIGNOFF_RUN_lc_top=$(ECO_COUNT_CLEAR_SIGNOFF) FLAT_LAYOUT_lc_top=$(ECO_COUNT_CLEAR_FINAL)/lc_top.def \
	VT_DEF_lc_slice=$(BUILD)/lc_slice/final/lc_slice.def VT_DEF_lc_top=$(ECO_COUNT_CLEAR_FINAL)/lc_top.def VT_DEPENDS=

.PHONY: eco-count-clear-checks
eco-count-clear-checks:
	@mkdir -p $(ECO_COUNT_CLEAR_CHECKS); failed=""; \
	for target in $(addprefix flat-timing-,$(FLAT_CORNERS)) $(addprefix clock-arrivals-lc_top-,$(ARRIVAL_CORNERS)); do \
	  $(MAKE) --no-print-directory $$target $(ECO_COUNT_CLEAR_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory check-vt-share $(ECO_COUNT_CLEAR_CHECK_VARS) | tee $(ECO_COUNT_CLEAR_CHECKS)/vt_share.txt \
	  || failed="$$failed check-vt-share"; \
	if [ -n "$$failed" ]; then echo "eco count_clear checks: failed:$$failed"; exit 1; fi; \
	echo "eco count_clear checks: every check passed"

# Picture of the changed top, with the cells that the patch added marked.
# It is drawn from a copy of the DEF without its wires, so that the marks
# show.
ECO_COUNT_CLEAR_IMAGE := doc/images/lc_top_eco_count_clear.png
.PHONY: eco-count-clear-image
eco-count-clear-image:
	@test -f $(ECO_COUNT_CLEAR_FINAL)/lc_top.def || { echo "FAIL no layout of the change; make eco-count-clear first"; exit 1; }
	@mkdir -p $(ECO_COUNT_CLEAR_PNR)/logs
	awk '/^(SPECIAL)?NETS /{skip=1} !skip{print} /^END (SPECIAL)?NETS/{skip=0}' \
		$(ECO_COUNT_CLEAR_FINAL)/lc_top.def > $(ECO_COUNT_CLEAR_FINAL)/cells_only.def
	LEVEL=lc_top PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) TECH_TCL=$(TECH_TCL) \
	SLICE_VIEWS=$(SLICE_VIEWS) CORNER=SS IMAGE_DEF=$(ECO_COUNT_CLEAR_FINAL)/cells_only.def IMAGE_DIE=1 \
	IMAGE_FILE=$(ECO_COUNT_CLEAR_FINAL)/routed_die.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash $(FLOW_DIR)/image.tcl > $(ECO_COUNT_CLEAR_PNR)/logs/image.log 2>&1
	python3 scripts/mark_cells.py $(ECO_COUNT_CLEAR_FINAL)/lc_top.def $(ECO_COUNT_CLEAR_FINAL)/routed_die.png \
		--prefix count_clear_ --caption 'count_clear: {count} cells added' --output $(ECO_COUNT_CLEAR_FINAL)/marked.png
	convert $(ECO_COUNT_CLEAR_FINAL)/marked.png -resize 640 -colors 64 PNG8:$(ECO_COUNT_CLEAR_IMAGE)
