# Hand-off views of both levels, from the signed-off layouts, with the flow's
# baseline and a manifest

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_THREADS := 4
HANDOFF_LEVELS := lc_slice lc_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RCFIT ?= $(HANDOFF_WORK)/rcfit
FLOW_DIR ?= flow
SLICE_VIEWS ?= $(BUILD)/lc_slice/pnr/views
SIGNOFF_RUN_lc_slice ?= $(BUILD)/signoff/lc_slice
SIGNOFF_RUN_lc_top ?= $(BUILD)/signoff/lc_top

# Each level's layout, sign-off configuration and its [vars]. An ECO hands
# off its own top with the base's slice by setting the top's.
HANDOFF_LAYOUT_lc_slice ?= $(BUILD)
HANDOFF_LAYOUT_lc_top ?= $(BUILD)
HANDOFF_CONFIG_lc_slice ?= $(CONFIG_lc_slice)
HANDOFF_CONFIG_lc_top ?= $(CONFIG_lc_top)
HANDOFF_DEFINES_lc_slice ?= --define build=$(BUILD)
HANDOFF_DEFINES_lc_top ?= --define build=$(BUILD)
final_layout = $(HANDOFF_LAYOUT_$(1))/$(1)/final/$(1)

# The top's timing views are written from its functional constraints with
# writing_timing_view set, which must leave out the port drivers, as the
# slice's constraints do.
HANDOFF_VIEW_SDC_lc_top ?= constraints/lc_top.func.sdc
HANDOFF_VIEW_SDC_lc_slice ?= constraints/lc_slice.func.sdc

# Bounds of the checks
# A stand-alone SDC must repeat sign-off's worst slacks within this many ps.
# Its one reference register serves every corner, where sign-off picks one
# for each, and that alone moved the slice's worst slacks by up to 0.54 ps.
HANDOFF_SLACK_TOLERANCE := 1.0
# A timing view may be this much optimistic or pessimistic against the
# layout's own port figures (ps). Given the same parasitics, its writer and
# sign-off's timer differ by up to 1.1 ps towards optimism on clock-to-output
# arcs, and by up to 15 ps towards pessimism on the slice's seed inputs.
HANDOFF_VIEW_OPTIMISM := 2.0
HANDOFF_VIEW_PESSIMISM := 20.0
HANDOFF_PORT_LOAD := 10
HANDOFF_VERDICTS ?= PASS OPEN

# Layers of each level's abstract: covered whole, and kept as the mesh's shapes
HANDOFF_COVER_lc_slice := M1 M2 M3 M4 M5
HANDOFF_COVER_lc_top := M1 M2 M3 M4 M5 M6 M7
HANDOFF_MESH_lc_slice :=
HANDOFF_MESH_lc_top := M8 M9
HANDOFF_SUPPLY_LAYER_lc_slice := M5
HANDOFF_SUPPLY_LAYER_lc_top := M9
HANDOFF_IMPLANTS := LVTN LVTP SLVTN SLVTP

HANDOFF_RECORDS := $(HANDOFF_WORK)/records
handoff_files = python3 scripts/handoff_files.py $(1) --folder $(HANDOFF_DIR) --records $(HANDOFF_RECORDS)
handoff_level = $(HANDOFF_DIR)/$(1)
handoff_block_views = BLOCK_LEFS=$(call handoff_level,lc_slice)/lc_slice.lef \
	BLOCK_LIBS=$(call handoff_level,lc_slice)/lc_slice_@.lib
handoff_blocks_lc_slice :=
handoff_blocks_lc_top = $(handoff_block_views)

.PHONY: handoff handoff-layout handoff-abstract handoff-liberty handoff-sdc handoff-pins \
	handoff-baseline handoff-manifest check-handoff check-handoff-files check-handoff-abstract \
	check-handoff-pins check-handoff-liberty check-handoff-sdc test-handoff

# The whole folder, afresh. The steps run one after another, so that no two
# timer sessions share the machine.
handoff:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@TIMEFORMAT="handoff: %R s"; time { \
	for step in layout abstract liberty sdc pins baseline manifest; do \
	  $(MAKE) --no-print-directory handoff-$$step || exit 1; \
	done; }

# timer_session(level, action, corners, netlist, spef, sdc, output, log, settings)
define timer_session
ACTION=$(2) CORNERS='$(strip $(3))' LEVEL=$(1) NETLIST=$(strip $(4)) SPEF=$(strip $(5)) SDC_FILE=$(strip $(6)) \
OUTPUT=$(strip $(7)) TECH_TCL=$(TECH_TCL) THREADS=$(HANDOFF_THREADS) $(handoff_blocks_$(1)) $(9) \
openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_timing.tcl < /dev/null > $(strip $(8)) 2>&1 \
|| { tail -n 20 $(strip $(8)); exit 1; }
endef

# router_session(level, script, target, log, settings)
define router_session
LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_TCL=$(TECH_TCL) THREADS=$(HANDOFF_THREADS) \
CORNER=SS SLICE_VIEWS=$(SLICE_VIEWS) STAGE_SCRIPT=$(strip $(2)) STAGE_IN=$(call final_layout,$(1)).odb STAGE_OUT= \
TARGET=$(strip $(3)) $(5) $(PNR) $(FLOW_DIR)/stage.tcl < /dev/null > $(strip $(4)) 2>&1 || { tail -n 20 $(strip $(4)); exit 1; }
endef

# Layouts, netlists and parasitics
# Each level's final layout must be the one that its sign-off run judged.
# The netlist and parasitics are the ones that sign-off wrote from the final
# layout and timed: physical-only cells left out, and vias with the kit's
# resistance, which the router's own extraction leaves at zero. ASAP7 has
# one set of extraction rules, so the three corners' files are the same.
handoff-layout:
	@$(foreach level,$(HANDOFF_LEVELS),python3 scripts/handoff_check.py signed $(level) --config $(HANDOFF_CONFIG_$(level)) $(HANDOFF_DEFINES_$(level)) \
		--signoff-report $(SIGNOFF_RUN_$(level))/report.json --layout $(call final_layout,$(level)).def && ) true
	@$(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,copy) --target $@ \
		$(call final_layout,$(level)).gds $(call handoff_level,$(level))/$(level).gds \
		$(SIGNOFF_RUN_$(level))/layout/final.v $(call handoff_level,$(level))/$(level).v \
		$(SIGNOFF_RUN_$(level))/layout/final.pg.v $(call handoff_level,$(level))/$(level).pg.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUN_$(level))/parasitics/$(corner).spef \
		$(call handoff_level,$(level))/$(level)_$(corner).spef) && ) true

# Abstracts
# The slice's is the view that the top was built and signed off with. The
# top's covers its signal layers whole and keeps the M8 and M9 mesh as it is.
handoff-abstract:
	@mkdir -p $(HANDOFF_WORK) $(call handoff_level,lc_top)
	@$(call handoff_files,copy) --target $@ $(SLICE_VIEWS)/lc_slice.lef $(call handoff_level,lc_slice)/lc_slice.lef
	@$(call router_session,lc_top,scripts/handoff_abstract.tcl,$(call handoff_level,lc_top)/lc_top.lef,\
		$(HANDOFF_WORK)/abstract_lc_top.log,MESH_LAYERS='$(HANDOFF_MESH_lc_top)')
	@$(call handoff_files,record) --target $@ $(call handoff_level,lc_top)/lc_top.lef \
		--source $(call final_layout,lc_top).odb

# Timing views, one session a corner
# The top's are written from its signed-off parasitics with the slice's
# views, as sign-off timed it.
handoff-liberty:
	@mkdir -p $(HANDOFF_WORK)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_files,copy) --target $@ \
		$(SLICE_VIEWS)/lc_slice_$(corner).lib $(call handoff_level,lc_slice)/lc_slice_$(corner).lib && ) true
	@$(foreach corner,$(HANDOFF_CORNERS),echo "lc_top: timing view at $(corner)" && \
		$(call router_session,lc_top,scripts/handoff_liberty.tcl,$(call handoff_level,lc_top)/lc_top_$(corner).lib,\
		$(HANDOFF_WORK)/liberty_lc_top_$(corner).log,SDC_FILE=$(HANDOFF_VIEW_SDC_lc_top) \
		SPEF_FILE=$(call handoff_level,lc_top)/lc_top_$(corner).spef CORNER=$(corner)) && \
		$(call handoff_files,record) --target $@ $(call handoff_level,lc_top)/lc_top_$(corner).lib \
		--source "$(call final_layout,lc_top).odb $(HANDOFF_VIEW_SDC_lc_top)" && ) true

# Stand-alone constraints of each mode
# Each mode's SDC is read on the final netlist and parasitics with every
# corner loaded, so that its reference registers sit near the mean arrival
# at all of them, and written back with numbers only.
handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),echo "$(level): $(mode) constraints" && \
		$(call timer_session,$(level),sdc,$(HANDOFF_CORNERS),$(call handoff_level,$(level))/$(level).v,\
		$(call handoff_level,$(level))/$(level)_@.spef,constraints/$(level).$(mode).sdc,\
		$(call handoff_level,$(level))/$(level).$(mode).sdc,$(HANDOFF_WORK)/sdc_$(level)_$(mode).log,\
		SOURCE_SDC=constraints/$(level).$(mode).sdc) && \
		$(call handoff_files,record) --target $@ $(call handoff_level,$(level))/$(level).$(mode).sdc \
		--source "constraints/$(level).$(mode).sdc $(call handoff_level,$(level))/$(level).v" && )) true

# Pin orders from the final layouts
handoff-pins:
	@mkdir -p $(HANDOFF_WORK)
	@$(foreach level,$(HANDOFF_LEVELS),python3 scripts/handoff_pins.py order $(call final_layout,$(level)).def \
		-o $(call handoff_level,$(level))/$(level)_pins.csv && \
		$(call handoff_files,record) --target $@ $(call handoff_level,$(level))/$(level)_pins.csv \
		--source $(call final_layout,$(level)).def && ) true

# The flow's baseline: technology set-up and cell lists, the layer RC with
# the extraction and report of its fit, the stage margins with the
# correlation of the final run, and the constraints
HANDOFF_BASELINE = $(HANDOFF_DIR)/baseline
HANDOFF_TECH_FILES := cells_allowed.txt cells_dont_use.txt cells_clock_buffers.txt cells_clock_inverters.txt tech.json

# The layer RC in use was fitted to an earlier routed build. The baseline
# gives its error against an extraction of the signed-off layouts, beside
# what a new fit of that extraction would give, and holds each value in use
# to the new fit within the tolerance.
# An ECO, which changes no flow setting, hands off the baseline of the build
# that it patched, copied from that build's hand-off folder.
HANDOFF_BASELINE_FROM ?=

ifneq ($(HANDOFF_BASELINE_FROM),)
handoff-baseline:
	@test -d $(HANDOFF_BASELINE_FROM)/baseline || { echo "FAIL no baseline in $(HANDOFF_BASELINE_FROM)"; exit 1; }
	@$(call handoff_files,copy) --target $@ $$(cd $(HANDOFF_BASELINE_FROM)/baseline && find . -type f | sort | \
		sed 's|^\./\(.*\)|$(HANDOFF_BASELINE_FROM)/baseline/\1 $(HANDOFF_BASELINE)/\1|')
else
handoff-baseline:
	@$(foreach level,$(RCFIT_LEVELS),echo "extraction of $(level)" && $(call rcfit_extract,$(level),$(HANDOFF_RCFIT)) && ) true
	@python3 scripts/fit_layer_rc.py --platform-rc $(PLATFORM_DIR)/setRC.tcl $(call rcfit_layouts,$(HANDOFF_RCFIT)) \
		--committed flow/tech/layer_rc_fitted.tcl --tolerance $(LAYER_RC_TOLERANCE) \
		--table $(HANDOFF_RCFIT)/fit.txt -o $(HANDOFF_RCFIT)/refit.tcl \
		> $(HANDOFF_RCFIT)/fit.log 2>&1 || { cat $(HANDOFF_RCFIT)/fit.log; exit 1; }
	@python3 scripts/handoff_files.py fit --layer-rc flow/tech/layer_rc_fitted.tcl --table $(HANDOFF_RCFIT)/fit.txt
	@$(foreach level,$(HANDOFF_LEVELS),python3 scripts/handoff_files.py fresh --layout $(BUILD)/$(level)/final/$(level).def \
		$(TIMING_BUILD)/correlation/$(level).txt $(TIMING_BUILD)/margins/$(level).txt \
		$(TIMING_BUILD)/margins/$(level)_derived.txt && ) true
	@$(call handoff_files,copy) --target $@ flow/tech/tech_setup.tcl $(HANDOFF_BASELINE)/tech/tech_setup.tcl \
		$(foreach file,$(HANDOFF_TECH_FILES),$(TECH_DIR)/$(file) $(HANDOFF_BASELINE)/tech/$(file))
	@$(call handoff_files,copy) --target $@ flow/tech/layer_rc_fitted.tcl $(HANDOFF_BASELINE)/layer_rc/layer_rc_fitted.tcl \
		$(HANDOFF_RCFIT)/fit.txt $(HANDOFF_BASELINE)/layer_rc/fit.txt \
		$(HANDOFF_RCFIT)/refit.tcl $(HANDOFF_BASELINE)/layer_rc/layer_rc_refit.tcl \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RCFIT)/$(level)/$(level).spef $(HANDOFF_BASELINE)/layer_rc/$(level).spef \
		$(HANDOFF_RCFIT)/$(level)/lengths.csv $(HANDOFF_BASELINE)/layer_rc/$(level)_lengths.csv)
	@$(call handoff_files,copy) --target $@ \
		$(foreach level,$(HANDOFF_LEVELS),$(FLOW_DIR)/$(level)/settings.tcl $(HANDOFF_BASELINE)/margins/$(level)_settings.tcl \
		$(TIMING_BUILD)/margins/$(level).txt $(HANDOFF_BASELINE)/margins/$(level).txt \
		$(TIMING_BUILD)/margins/$(level)_derived.txt $(HANDOFF_BASELINE)/margins/$(level)_derived.txt \
		$(TIMING_BUILD)/correlation/$(level).txt $(HANDOFF_BASELINE)/correlation/$(level).txt \
		$(TIMING_BUILD)/correlation/$(level).csv $(HANDOFF_BASELINE)/correlation/$(level).csv)
	@$(call handoff_files,copy) --target $@ \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc \
		$(HANDOFF_BASELINE)/constraints/$(level).$(mode).sdc))
	$(if $(GRADE),@$(call handoff_files,copy) --target $@ constraints/$(GRADE).tcl $(HANDOFF_BASELINE)/constraints/$(GRADE).tcl \
		$(foreach level,$(HANDOFF_LEVELS),$(FLOW_DIR)/$(level)/$(GRADE).tcl $(HANDOFF_BASELINE)/margins/$(level)_$(GRADE).tcl))
	$(if $(VARIANT),@$(call handoff_files,copy) --target $@ \
		$(foreach level,$(HANDOFF_LEVELS),$(FLOW_DIR)/$(level)/$(VARIANT).tcl $(HANDOFF_BASELINE)/margins/$(level)_$(VARIANT).tcl \
		$(FLOW_DIR)/$(level)/spare_plan.tcl $(HANDOFF_BASELINE)/spares/$(level)_spare_plan.tcl))
endif

handoff-manifest:
	@$(call handoff_files,manifest)

# Checks of the built views
# Each check runs, and make fails at the end if any failed.
check-handoff:
	@failed=""; TIMEFORMAT="%R s"; \
	for check in files abstract pins liberty sdc; do \
	  echo "check-handoff-$$check"; \
	  time $(MAKE) --no-print-directory check-handoff-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-handoff:$$failed"; exit 1; fi; \
	echo "PASS check-handoff"

# The manifest, and each file against the one that sign-off judged or wrote.
# The top's run records the slice's views under the paths that its
# configuration names.
check-handoff-files:
	@failed=0; \
	python3 scripts/handoff_files.py verify --folder $(HANDOFF_DIR) || failed=1; \
	python3 scripts/handoff_check.py files lc_slice --config $(HANDOFF_CONFIG_lc_slice) $(HANDOFF_DEFINES_lc_slice) \
		--signoff-report $(SIGNOFF_RUN_lc_slice)/report.json --verdicts $(HANDOFF_VERDICTS) \
		--layout $(call final_layout,lc_slice).def --gds $(call handoff_level,lc_slice)/lc_slice.gds \
		--copy $(call handoff_pairs,lc_slice) || failed=1; \
	python3 scripts/handoff_check.py files lc_top --config $(HANDOFF_CONFIG_lc_top) $(HANDOFF_DEFINES_lc_top) \
		--signoff-report $(SIGNOFF_RUN_lc_top)/report.json --verdicts $(HANDOFF_VERDICTS) \
		--layout $(call final_layout,lc_top).def --gds $(call handoff_level,lc_top)/lc_top.gds \
		--recorded $(call handoff_level,lc_slice)/lc_slice.gds $(BUILD)/lc_slice/final/lc_slice.gds \
		$(call handoff_level,lc_slice)/lc_slice.lef $(BUILD)/lc_slice/pnr/views/lc_slice.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level,lc_slice)/lc_slice_$(corner).lib \
		$(BUILD)/lc_slice/pnr/views/lc_slice_$(corner).lib) \
		--copy $(call handoff_pairs,lc_top) || failed=1; \
	[ $$failed = 0 ]

# handoff_pairs(level): each copied netlist and SPEF with sign-off's own
handoff_pairs = $(call handoff_level,$(1))/$(1).v $(SIGNOFF_RUN_$(1))/layout/final.v \
	$(call handoff_level,$(1))/$(1).pg.v $(SIGNOFF_RUN_$(1))/layout/final.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level,$(1))/$(1)_$(corner).spef \
	$(SIGNOFF_RUN_$(1))/parasitics/$(corner).spef)

# Size, pins and obstructions of each abstract against the final DEF
check-handoff-abstract:
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/handoff_check.py lef $(level) \
		--lef $(call handoff_level,$(level))/$(level).lef --layout $(call final_layout,$(level)).def \
		--cover $(HANDOFF_COVER_$(level)) --mesh $(HANDOFF_MESH_$(level)) --other $(HANDOFF_IMPLANTS) \
		--supply-layer $(HANDOFF_SUPPLY_LAYER_$(level)) || failed=1;) \
	[ $$failed = 0 ]

# Bit k of the neighbour bus at the same height on the top's west and east edges
check-handoff-pins:
	@python3 scripts/handoff_pins.py pairs $(call handoff_level,lc_top)/lc_top_pins.csv \
		--input nbr_in --output nbr_out --input-edge W --output-edge E --width 528

# Each timing view against the port figures of the final netlist and its
# signed-off parasitics, timed by sign-off's timer with the view's own
# constraints, one session a corner
check-handoff-liberty:
	@mkdir -p $(HANDOFF_WORK)/checks; failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	ports=$(HANDOFF_WORK)/checks/ports_$(level)_$(corner).csv; rm -f $$ports; \
	( $(call timer_session,$(level),ports,$(corner),$(call handoff_level,$(level))/$(level).v,\
		$(call handoff_level,$(level))/$(level)_$(corner).spef,$(HANDOFF_VIEW_SDC_$(level)),$$ports,\
		$(HANDOFF_WORK)/checks/ports_$(level)_$(corner).log,VIEW=1) ) && \
	python3 scripts/handoff_check.py liberty $(level) --liberty $(call handoff_level,$(level))/$(level)_$(corner).lib \
		--ports $$ports --cell $(level) --corner $(corner) --load $(HANDOFF_PORT_LOAD) \
		--optimism $(HANDOFF_VIEW_OPTIMISM) --pessimism $(HANDOFF_VIEW_PESSIMISM) || failed=1;)) \
	[ $$failed = 0 ]

# Each stand-alone SDC holds numbers only, and read alone on the final
# netlist and parasitics repeats sign-off's worst slacks in its mode at
# every corner
check-handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)/checks; failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	python3 scripts/handoff_check.py sdc $(call handoff_level,$(level))/$(level).$(mode).sdc \
		--early 0.95 --late 1.05 || failed=1; \
	$(foreach corner,$(HANDOFF_CORNERS),\
	slacks=$(HANDOFF_WORK)/checks/slacks_$(level)_$(mode)_$(corner).csv; rm -f $$slacks; \
	( $(call timer_session,$(level),slacks,$(corner),$(call handoff_level,$(level))/$(level).v,\
		$(call handoff_level,$(level))/$(level)_$(corner).spef,$(call handoff_level,$(level))/$(level).$(mode).sdc,\
		$$slacks,$(HANDOFF_WORK)/checks/slacks_$(level)_$(mode)_$(corner).log,STANDALONE=1) ) && \
	python3 scripts/handoff_check.py slacks $(level) --slacks $$slacks --signoff-report $(SIGNOFF_RUN_$(level))/report.json \
		--mode $(mode) --corner $(corner) --tolerance $(HANDOFF_SLACK_TOLERANCE) || failed=1;))) \
	[ $$failed = 0 ]

# Each check on its bad case
# A test passes only when the check fails and prints the expected lines.
HANDOFF_CASES := tests/cases
HANDOFF_CASES_BUILD := $(HANDOFF_WORK)/cases

# handoff_case(name, command)
define handoff_case
mkdir -p $(HANDOFF_CASES_BUILD) && \
if ( $(2) ) > $(HANDOFF_CASES_BUILD)/$(1).log 2>&1; then \
  echo "FAIL test $(1): the check passed its bad case"; exit 1; \
fi
endef

# handoff_line(name, expected line)
define handoff_line
if grep -q -- "$(2)" $(HANDOFF_CASES_BUILD)/$(1).log; then \
  echo "PASS test $(1): $$(grep -m 1 -- "$(2)" $(HANDOFF_CASES_BUILD)/$(1).log)"; \
else \
  tail -n 20 $(HANDOFF_CASES_BUILD)/$(1).log; echo "FAIL test $(1): no line matches '$(2)'"; exit 1; \
fi
endef

# The layout case's LEF is 8 nm too tall, has moved one pin and lost
# another, leaves M2 open and covers M8 whole. Its DEF's bus bit 1 stands
# 0.128 um apart and bit 2 leaves by the north edge.
LAYOUT_CASE := $(HANDOFF_CASES)/handoff_layout_bad
FILES_CASE := $(HANDOFF_CASES)/handoff_files_bad
LIBERTY_CASE := $(HANDOFF_CASES)/handoff_liberty_bad
SLACKS_CASE := $(HANDOFF_CASES)/handoff_slacks_bad
liberty_case = python3 scripts/handoff_check.py liberty case_block --liberty $(LIBERTY_CASE)/case.lib \
	--ports $(LIBERTY_CASE)/$(1) --cell case_block --corner SS --load 10 \
	--optimism $(HANDOFF_VIEW_OPTIMISM) --pessimism $(HANDOFF_VIEW_PESSIMISM)
slacks_case = python3 scripts/handoff_check.py slacks case_block --slacks $(SLACKS_CASE)/slacks.csv \
	--signoff-report $(SLACKS_CASE)/report.json --mode $(1) --corner SS --tolerance $(HANDOFF_SLACK_TOLERANCE)

test-handoff:
	@$(call handoff_case,handoff_abstract_bad,python3 scripts/handoff_check.py lef case_block \
		--lef $(LAYOUT_CASE)/case.lef --layout $(LAYOUT_CASE)/case.def --cover M1 M2 --mesh M8 M9 --supply-layer M9)
	@$(call handoff_line,handoff_abstract_bad,^FAIL abstract of case_block: size 20.000 x 10.008 um, the die is 20.000 x 10.000 um)
	@$(call handoff_line,handoff_abstract_bad,^FAIL abstract of case_block: 1 pins of the DEF are not in the LEF (first: bus_out\[3\]))
	@$(call handoff_line,handoff_abstract_bad,^FAIL abstract of case_block: pin bus_in\[0\]: LEF shapes M6 0 2.484 0.07 2.516, DEF shapes M6 0 1.984)
	@$(call handoff_line,handoff_abstract_bad,^FAIL abstract of case_block: layer M2 is not obstructed over the whole block)
	@$(call handoff_line,handoff_abstract_bad,^FAIL abstract of case_block: layer M8 is obstructed over the whole block)
	@$(call handoff_case,handoff_abstract_missing,python3 scripts/handoff_check.py lef case_block \
		--lef $(LAYOUT_CASE)/absent.lef --layout $(LAYOUT_CASE)/case.def --cover M1)
	@$(call handoff_line,handoff_abstract_missing,^FAIL abstract of case_block: .*No such file.*absent.lef)
	@$(call handoff_case,handoff_pins_bad,python3 scripts/handoff_pins.py order $(LAYOUT_CASE)/case.def \
		-o $(HANDOFF_CASES_BUILD)/handoff_pins_bad.csv && python3 scripts/handoff_pins.py pairs \
		$(HANDOFF_CASES_BUILD)/handoff_pins_bad.csv --input bus_in --output bus_out --width 4)
	@$(call handoff_line,handoff_pins_bad,^FAIL pin pairs: 1 bits of bus_out are off its E edge (first: bus_out\[2\] on N))
	@$(call handoff_line,handoff_pins_bad,^FAIL pin pairs: bit 1: bus_in\[1\] at y 4.000 um and bus_out\[1\] at y 4.128 um, 0.128 um apart)
	@$(call handoff_case,handoff_pins_missing,python3 scripts/handoff_pins.py pairs $(LAYOUT_CASE)/absent.csv \
		--input bus_in --output bus_out --width 4)
	@$(call handoff_line,handoff_pins_missing,^FAIL pin pairs: .*No such file.*absent.csv)
	@$(call handoff_case,handoff_liberty_bad,$(call liberty_case,ports.csv))
	@$(call handoff_line,handoff_liberty_bad,^FAIL timing view of case_block at SS: optimistic by 5.0 ps, a setup to clk: 45.0 ps in the view, 50.0 ps on the layout)
	@$(call handoff_line,handoff_liberty_bad,^FAIL timing view of case_block at SS: optimistic by 3.0 ps, y earliest to clk: 108.0 ps in the view)
	@$(call handoff_line,handoff_liberty_bad,^FAIL timing view of case_block at SS: 1 port figures of the layout have no arc in the view (first: b setup to clk))
	@$(call handoff_line,handoff_liberty_bad,^FAIL timing view of case_block at SS: 2 arcs of the view have no figure on the layout (first: z earliest to clk))
	@$(call handoff_case,handoff_liberty_missing,$(call liberty_case,absent.csv))
	@$(call handoff_line,handoff_liberty_missing,^FAIL timing view of case_block at SS: .*No such file.*absent.csv)
	@$(call handoff_case,handoff_files_bad,python3 scripts/handoff_check.py files case_block --config $(FILES_CASE)/case.toml \
		--signoff-report $(FILES_CASE)/report.json --layout $(FILES_CASE)/layout.def \
		--gds $(FILES_CASE)/layout_stream.txt --verdicts PASS OPEN \
		--copy $(FILES_CASE)/netlist.v $(FILES_CASE)/signoff_final.v)
	@$(call handoff_line,handoff_files_bad,^FAIL signed-off files of case_block: sign-off's verdict is FAIL, not PASS or OPEN)
	@$(call handoff_line,handoff_files_bad,^FAIL signed-off files of case_block: GDS .*layout_stream.txt: sha256 746241f41c39, signed off 6fb970bddf07)
	@$(call handoff_line,handoff_files_bad,^FAIL signed-off files of case_block: .*netlist.v against sign-off's .*signoff_final.v: sha256)
	@$(call handoff_case,handoff_signed_bad,python3 scripts/handoff_check.py signed case_block --config $(FILES_CASE)/case.toml \
		--signoff-report $(FILES_CASE)/report_stale.json --layout $(FILES_CASE)/layout.def)
	@$(call handoff_line,handoff_signed_bad,^FAIL signed-off layout of case_block: .*layout.def (sha256 e52c45cb752d) is not the layout that .*report_stale.json judged)
	@$(call handoff_case,handoff_manifest_bad,python3 scripts/handoff_files.py verify --folder $(HANDOFF_CASES)/handoff_manifest_bad)
	@$(call handoff_line,handoff_manifest_bad,^FAIL manifest: first.txt differs from the manifest)
	@$(call handoff_line,handoff_manifest_bad,^FAIL manifest: second.txt is listed but missing)
	@$(call handoff_line,handoff_manifest_bad,^FAIL manifest: third.txt is not in the manifest)
	@$(call handoff_case,handoff_sdc_bad,python3 scripts/handoff_check.py sdc $(HANDOFF_CASES)/handoff_sdc_bad.sdc --early 0.95 --late 1.05)
	@$(call handoff_line,handoff_sdc_bad,^FAIL stand-alone constraints .*: the first line does not say that the file is generated)
	@$(call handoff_line,handoff_sdc_bad,^FAIL stand-alone constraints .*: a Tcl command of its own: source /opt/signoff/sdc.tcl)
	@$(call handoff_line,handoff_sdc_bad,^FAIL stand-alone constraints .*: a variable: create_clock -name clk -period \$$period)
	@$(call handoff_line,handoff_sdc_bad,^FAIL stand-alone constraints .*: a computed value: set_input_delay \[expr)
	@$(call handoff_line,handoff_sdc_bad,^FAIL stand-alone constraints .*: clock clk has no hold uncertainty as a number)
	@$(call handoff_line,handoff_sdc_bad,^FAIL stand-alone constraints .*: no early derate of 0.95 on cells and nets)
	@$(call handoff_case,handoff_slacks_bad,$(call slacks_case,func))
	@$(call handoff_line,handoff_slacks_bad,^FAIL constraints of case_block in func at SS: worst setup slack 60.21 ps, sign-off's 59.00 ps, 1.21 ps apart (tolerance 1 ps))
	@$(call handoff_case,handoff_slacks_missing,$(call slacks_case,shift))
	@$(call handoff_line,handoff_slacks_missing,^FAIL constraints of case_block in shift at SS: .*has no figure setup_slack_shift_SS_ns)
	@mkdir -p $(HANDOFF_CASES_BUILD) && touch -d 2000-01-01 $(HANDOFF_CASES_BUILD)/fresh_report.txt && \
		touch $(HANDOFF_CASES_BUILD)/fresh_layout.def
	@$(call handoff_case,handoff_fresh_bad,python3 scripts/handoff_files.py fresh --layout $(HANDOFF_CASES_BUILD)/fresh_layout.def \
		$(HANDOFF_CASES_BUILD)/fresh_report.txt $(HANDOFF_CASES_BUILD)/absent_report.txt)
	@$(call handoff_line,handoff_fresh_bad,^FAIL final-run reports: .*fresh_report.txt is older than .*fresh_layout.def)
	@$(call handoff_line,handoff_fresh_bad,^FAIL final-run reports: missing file .*absent_report.txt)
	@$(call handoff_case,handoff_fit_bad,python3 scripts/handoff_files.py fit \
		--layer-rc $(HANDOFF_CASES)/handoff_fit_bad/layer_rc_fitted.tcl --table $(HANDOFF_CASES)/handoff_fit_bad/fit.txt)
	@$(call handoff_line,handoff_fit_bad,^FAIL layer RC fit: M3 capacitance 1.5000e-01 committed, 1.4654e-01 in the fit's report)
