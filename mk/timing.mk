# The project's own timing checks: flat timing, slack correlation, stage margins

TIMING_BUILD := $(BUILD)/timing
TIMING_THREADS := 2
FLOW_DIR ?= flow
SLICE_VIEWS ?= $(BUILD)/lc_slice/pnr/views

# Sign-off runs of each level, whose parasitics and figures the checks read
SIGNOFF_RUN_lc_slice ?= $(BUILD)/signoff/lc_slice
SIGNOFF_RUN_lc_top ?= $(BUILD)/signoff/lc_top

.PHONY: timing-checks flat-timing clock-arrivals ir-spread ir-split correlation stage-margins test-timing \
	flat-timing-SS flat-timing-FF correlation-lc_slice correlation-lc_top \
	stage-margins-lc_slice stage-margins-lc_top stage-slacks-lc_slice stage-slacks-lc_top \
	margins-derived margins-derived-lc_slice margins-derived-lc_top correlation-split-lc_slice correlation-split-lc_top

timing-checks: flat-timing clock-arrivals ir-spread correlation margins-derived stage-margins

# fresh_parasitics(spef, layout)
# Parasitics extracted before the layout was last written belong to an
# earlier layout. Most nets would still be annotated from them, so we refuse
# them by date.
define fresh_parasitics
if [ ! -f $(2) ]; then \
  echo "FAIL no layout $(2)"; exit 1; \
fi; \
if [ ! $(1) -nt $(2) ]; then \
  echo "FAIL $(1) is missing or older than $(2)"; exit 1; \
fi
endef

# Flat timing
# The top is timed with the slices' netlists and parasitics in place of
# their views, one session for each corner. Setup and hold are judged at
# both corners. Each level's netlist is the one that sign-off wrote from its
# final layout, so that its names match the parasitics.
FLAT_CORNERS := SS FF
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_PATH_COUNT ?= 10
FLAT_LAYOUT_lc_top ?= $(BUILD)/lc_top/final/lc_top.def

flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS))

# flat_inputs(corner)
flat_inputs = TOP_DESIGN=lc_top SLICE_DESIGN=lc_slice \
	TOP_NETLIST=$(SIGNOFF_RUN_lc_top)/layout/final.v SLICE_NETLIST=$(SIGNOFF_RUN_lc_slice)/layout/final.v \
	TOP_SPEF=$(SIGNOFF_RUN_lc_top)/parasitics/$(1).spef SLICE_SPEF=$(SIGNOFF_RUN_lc_slice)/parasitics/$(1).spef \
	SDC_FILE=constraints/lc_top.func.sdc UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

# flat_session(inputs, corner, report, log)
define flat_session
$(1) CORNER=$(2) TECH_TCL=$(TECH_TCL) PATH_COUNT=$(FLAT_PATH_COUNT) REPORT=$(3) \
sta -no_splash -threads $(TIMING_THREADS) scripts/flat_timing.tcl < /dev/null > $(4) 2>&1
endef

# A session passes on its exit status and its own pass line together.
$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%:
	@mkdir -p $(TIMING_BUILD)/flat
	@$(call fresh_parasitics,$(SIGNOFF_RUN_lc_top)/parasitics/$*.spef,$(FLAT_LAYOUT_lc_top))
	@$(call fresh_parasitics,$(SIGNOFF_RUN_lc_slice)/parasitics/$*.spef,$(BUILD)/lc_slice/final/lc_slice.def)
	@log=$(TIMING_BUILD)/flat/$*.log; status=0; TIMEFORMAT="flat timing at $*: %R s"; \
	time { $(call flat_session,$(call flat_inputs,$*),$*,$(TIMING_BUILD)/flat/$*.rpt,$$log) || status=1; }; \
	grep -E '^(Flat|unannotated|setup|hold|worst path|PASS|FAIL)' $$log || tail -n 20 $$log; \
	[ $$status = 0 ] && grep -q '^PASS' $$log

# Clock insertion delay and skew
# Late arrivals at every register and SRAM clock pin, from sign-off's final
# netlists and parasitics: the slice alone, and the top with its slices in
# place, so that the top's registers are seen against the slices' own.
ARRIVAL_CORNERS := SS FF

clock-arrivals: $(foreach corner,$(ARRIVAL_CORNERS),clock-arrivals-lc_slice-$(corner) clock-arrivals-lc_top-$(corner))

arrival_inputs_lc_slice = TOP_DESIGN=lc_slice TOP_NETLIST=$(SIGNOFF_RUN_lc_slice)/layout/final.v \
	TOP_SPEF=$(SIGNOFF_RUN_lc_slice)/parasitics/$(1).spef SDC_FILE=constraints/lc_slice.func.sdc
arrival_inputs_lc_top = TOP_DESIGN=lc_top TOP_NETLIST=$(SIGNOFF_RUN_lc_top)/layout/final.v \
	TOP_SPEF=$(SIGNOFF_RUN_lc_top)/parasitics/$(1).spef SDC_FILE=constraints/lc_top.func.sdc \
	BLOCK_DESIGN=lc_slice BLOCK_NETLIST=$(SIGNOFF_RUN_lc_slice)/layout/final.v \
	BLOCK_SPEF=$(SIGNOFF_RUN_lc_slice)/parasitics/$(1).spef

clock-arrivals-%:
	@mkdir -p $(TIMING_BUILD)/clocks
	@level=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	log=$(TIMING_BUILD)/clocks/$*.log; status=0; \
	if [ "$$level" = lc_top ]; then inputs='$(call arrival_inputs_lc_top,SS)'; else inputs='$(call arrival_inputs_lc_slice,SS)'; fi; \
	inputs=$${inputs//SS.spef/$$corner.spef}; \
	env $$inputs CORNER=$$corner TECH_TCL=$(TECH_TCL) REPORT=$(TIMING_BUILD)/clocks/$*.rpt \
	sta -no_splash -threads $(TIMING_THREADS) scripts/clock_arrivals.tcl < /dev/null > $$log 2>&1 || status=1; \
	grep -E '^(Clock|clock|clk_|PASS|FAIL)' $$log || tail -n 20 $$log; \
	[ $$status = 0 ] && grep -q '^PASS' $$log

# Static drop of the top with the slices' current spread along their pins
# Sign-off draws a hardened block's current at the middle of each of its
# supply pins. We cut the slice's pins into pieces of one strap pitch, so that
# its current is drawn along them as its cells draw it from their rails, and
# judge the top's share of the drop with sign-off's power table and the
# top's feed points.
SPREAD_BUILD := $(TIMING_BUILD)/spread
SPREAD_PIECE := 2.88
SPREAD_LIMIT := 1.7
SPREAD_SUPPLY := 0.7
SPREAD_NETS := VDD VSS

# spread_session(net)
define spread_session
TECH_TCL=$(TECH_TCL) BLOCK_LEF=$(SPREAD_BUILD)/lc_slice_split.lef LAYOUT=$(BUILD)/lc_top/final/lc_top.def \
RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LAYER_RC_FITTED=flow/tech/layer_rc_fitted.tcl SUPPLY=$(SPREAD_SUPPLY) \
POWERS=$(SPREAD_BUILD)/powers.tsv POINTS=$(SPREAD_BUILD)/points.txt POINT_SIZE=1.6 NET=$(1) \
VOLTAGE_FILE=$(SPREAD_BUILD)/$(1).voltage.csv \
openroad -no_splash -threads $(TIMING_THREADS) -exit scripts/ir_spread.tcl < /dev/null > $(SPREAD_BUILD)/$(1).log 2>&1 \
|| { tail -n 5 $(SPREAD_BUILD)/$(1).log; exit 1; }
endef

ir-spread:
	@mkdir -p $(SPREAD_BUILD)
	@python3 scripts/ir_spread.py split $(SLICE_VIEWS)/lc_slice.lef --piece $(SPREAD_PIECE) \
		--output $(SPREAD_BUILD)/lc_slice_split.lef
	@python3 scripts/ir_spread.py inputs --sources signoff/lc_top.power.toml \
		--instances $(SIGNOFF_RUN_lc_top)/power/instances.tsv --block lc_slice \
		--block-report $(SIGNOFF_RUN_lc_slice)/report.json \
		--points $(SPREAD_BUILD)/points.txt --powers $(SPREAD_BUILD)/powers.tsv
	@TIMEFORMAT="spread drop: %R s"; time { $(foreach net,$(SPREAD_NETS),$(call spread_session,$(net)) && ) true; }
	@python3 scripts/ir_spread.py judge --nets $(SPREAD_NETS) \
		--voltages $(foreach net,$(SPREAD_NETS),$(SPREAD_BUILD)/$(net).voltage.csv) \
		--supply $(SPREAD_SUPPLY) --limit $(SPREAD_LIMIT)

# Parts of the top's drop as sign-off draws the slices' current
# Each case solves the drop with the pins uncut and sign-off's resistances,
# once as it is and once with each part of the path taken as ideal. What a
# case removes from the whole is that part's share.
SPLIT_BUILD := $(TIMING_BUILD)/split
SPLIT_RUN ?= $(SIGNOFF_RUN_lc_top)
SPLIT_SOURCES ?= $(TOP_POWER_SOURCES)
SPLIT_CASES := whole: pins:M5 stack_vias:V5_V6_V7_V8 m6_m7_straps:M6_M7 m8_m9_mesh:M8_M9

# split_session(case, ideal layers, net)
define split_session
mkdir -p $(SPLIT_BUILD)/$(1) && \
TECH_TCL=$(TECH_TCL) BLOCK_LEF=$(SLICE_VIEWS)/lc_slice.lef LAYOUT=$(BUILD)/lc_top/final/lc_top.def \
RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LAYER_RC_FITTED=flow/tech/layer_rc_fitted.tcl SUPPLY=$(SPREAD_SUPPLY) \
RESISTANCES=$(SPLIT_BUILD)/resistances.txt IDEAL_LAYERS="$(subst _, ,$(2))" \
POWERS=$(SPLIT_BUILD)/powers.tsv POINTS=$(SPLIT_BUILD)/points.txt POINT_SIZE=1.6 NET=$(3) \
VOLTAGE_FILE=$(SPLIT_BUILD)/$(1)/$(3).voltage.csv \
openroad -no_splash -threads 1 -exit scripts/ir_spread.tcl < /dev/null > $(SPLIT_BUILD)/$(1)/$(3).log 2>&1 \
|| { tail -n 5 $(SPLIT_BUILD)/$(1)/$(3).log; exit 1; }
endef

ir-split:
	@mkdir -p $(SPLIT_BUILD)
	@python3 scripts/ir_spread.py ohms $(SPLIT_RUN)/ir/VDD.tcl --output $(SPLIT_BUILD)/resistances.txt
	@python3 scripts/ir_spread.py inputs --sources $(SPLIT_SOURCES) \
		--instances $(SPLIT_RUN)/power/instances.tsv --block lc_slice \
		--block-report $(SIGNOFF_RUN_lc_slice)/report.json \
		--points $(SPLIT_BUILD)/points.txt --powers $(SPLIT_BUILD)/powers.tsv
	@pids=""; \
	$(foreach case,$(SPLIT_CASES),$(foreach net,$(SPREAD_NETS),{ $(call split_session,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(net)); } & pids="$$pids $$!"; )) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { echo "FAIL drop split: a session failed"; exit 1; }
	@python3 scripts/ir_spread.py parts --nets $(SPREAD_NETS) --supply $(SPREAD_SUPPLY) \
		--cases $(foreach case,$(SPLIT_CASES),$(word 1,$(subst :, ,$(case)))=$(SPLIT_BUILD)/$(word 1,$(subst :, ,$(case)))) \
		| tee $(SPLIT_BUILD)/parts.txt

# Endpoint slack at each layout stage and on the signed-off layout
# Each stage is timed as its own report times it: placement with ideal
# clocks at one corner, on the final layout as well as its own, the clock
# tree and global route on their estimates
# with both corners loaded, detailed route on our extraction. The final side
# times sign-off's database of the final layout with sign-off's parasitics,
# one corner a session, and must repeat sign-off's worst slack. Setup is
# read at SS on clk_core, hold at FF on every path group.
STAGE_SLACK_BUILD := $(TIMING_BUILD)/stages
STAGE_SLACK_CLOCK := clk_core
STAGE_SLACK_SIDES := setup:SS hold:FF
STAGE_SLACK_SOURCES := placement placement_final clock_tree global_route detail_route final final_ideal
STAGE_SLACK_JOBS ?= 5
stage_database_placement = $(BUILD)/$(1)/pnr/10_detail_place.odb
stage_database_placement_final = $(BUILD)/$(1)/final/$(1).odb
stage_database_clock_tree = $(BUILD)/$(1)/pnr/12_clock_repair.odb
stage_database_global_route = $(BUILD)/$(1)/pnr/14_route_repair.odb
stage_database_detail_route = $(BUILD)/$(1)/final/$(1).odb
stage_database_final = $(SIGNOFF_RUN_$(1))/layout/final.odb
stage_database_final_ideal = $(stage_database_final)
stage_spef_detail_route = $(BUILD)/$(1)/final/$(1).spef
stage_spef_final = $(SIGNOFF_RUN_$(1))/parasitics/$(2).spef
stage_spef_final_ideal = $(stage_spef_final)
stage_tool_final = openroad -no_splash
stage_tool_final_ideal = $(stage_tool_final)
stage_block_libs_lc_top = $(SLICE_VIEWS)/lc_slice_$(1).lib

# stage_slack_rule(level, source, side, corner)
define stage_slack_rule
$(STAGE_SLACK_BUILD)/$(1)_$(2)_$(3).csv: FORCE
	@mkdir -p $(STAGE_SLACK_BUILD)
	@LEVEL=$(1) SLACK_SOURCE=$(2) SIDE=$(3) CORNER=$(4) DATABASE=$(call stage_database_$(2),$(1)) \
	SPEF_FILE=$(call stage_spef_$(2),$(1),$(4)) BLOCK_LIBS='$(call stage_block_libs_$(1),$(4))' \
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_TCL=$(TECH_TCL) THREADS=$(TIMING_THREADS) \
	SDC_FILE=constraints/$(1).func.sdc SLICE_VIEWS=$(SLICE_VIEWS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	CLOCK=$(STAGE_SLACK_CLOCK) SLACK_FILE=$$@ \
	$(or $(stage_tool_$(2)),$(PNR)) scripts/stage_slacks.tcl < /dev/null > $$(basename $$@).log 2>&1 \
	|| { tail -n 20 $$(basename $$@).log; echo "FAIL $(2) $(3) slack of $(1)"; exit 1; }
endef
$(foreach level,lc_slice lc_top,$(foreach source,$(STAGE_SLACK_SOURCES),$(foreach side,$(STAGE_SLACK_SIDES),\
	$(eval $(call stage_slack_rule,$(level),$(source),$(word 1,$(subst :, ,$(side))),$(word 2,$(subst :, ,$(side))))))))

stage_slack_files = $(foreach source,$(STAGE_SLACK_SOURCES),$(foreach side,setup hold,$(STAGE_SLACK_BUILD)/$(1)_$(source)_$(side).csv))

stage-slacks-lc_slice stage-slacks-lc_top: stage-slacks-%:
	@$(call fresh_parasitics,$(SIGNOFF_RUN_$*)/parasitics/SS.spef,$(BUILD)/$*/final/$*.def)
	@TIMEFORMAT="stage slacks of $*: %R s"; time $(MAKE) --no-print-directory -j $(STAGE_SLACK_JOBS) $(call stage_slack_files,$*)

# Correlation of global-route slack with signed-off slack
# The global-route side is the last global route, after its repair, whose
# netlist detailed routing keeps.
CORRELATION_BUILD := $(TIMING_BUILD)/correlation
CORRELATION_COUNT := 1000
CORRELATION_MEAN_LIMIT := 15
CORRELATION_P95_LIMIT := 35

correlation: correlation-lc_slice correlation-lc_top

correlation-lc_slice correlation-lc_top: correlation-%: stage-slacks-%
	@mkdir -p $(CORRELATION_BUILD)
	@python3 scripts/slack_correlation.py $* --signoff-report $(SIGNOFF_RUN_$*)/report.json \
		--global-route $(STAGE_SLACK_BUILD)/$*_global_route_setup.csv --final $(STAGE_SLACK_BUILD)/$*_final_setup.csv \
		--count $(CORRELATION_COUNT) --mean-limit $(CORRELATION_MEAN_LIMIT) --p95-limit $(CORRELATION_P95_LIMIT) \
		--table $(CORRELATION_BUILD)/$*.csv --summary $(CORRELATION_BUILD)/$*.txt

# The correlation's difference split into clock, cell and wire, with and
# without the fit's via resistance in the estimate, on every compared endpoint
SPLIT_PATHS_BUILD := $(CORRELATION_BUILD)/split

# split_session(level, side, tool, inputs)
define split_session
LEVEL=$(1) SLACK_SOURCE=$(2) $(4) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_TCL=$(TECH_TCL) \
THREADS=$(TIMING_THREADS) CORNER=SS SDC_FILE=constraints/$(1).func.sdc SLICE_VIEWS=$(SLICE_VIEWS) \
LAYOUT_HOOKS=$(LAYOUT_HOOKS) ENDPOINTS=$(SPLIT_PATHS_BUILD)/$(1)_endpoints.txt \
$(3) scripts/path_split.tcl < /dev/null > $(SPLIT_PATHS_BUILD)/$(1)_$(2)$(5).log 2>&1 \
|| { tail -n 20 $(SPLIT_PATHS_BUILD)/$(1)_$(2)$(5).log; exit 1; }
endef

correlation-split-lc_slice correlation-split-lc_top: correlation-split-%: correlation-%
	@mkdir -p $(SPLIT_PATHS_BUILD)
	@tail -n +2 $(CORRELATION_BUILD)/$*.csv | cut -d, -f1 > $(SPLIT_PATHS_BUILD)/$*_endpoints.txt
	@$(call split_session,$*,global_route,$(PNR),DATABASE=$(call stage_database_global_route,$*) VIA_RC= \
		SPLIT_FILE=$(SPLIT_PATHS_BUILD)/$*_global_route.csv,) & \
	$(call split_session,$*,global_route,$(PNR),DATABASE=$(call stage_database_global_route,$*) VIA_RC=$(LAYER_RC_FITTED) \
		SPLIT_FILE=$(SPLIT_PATHS_BUILD)/$*_vias.csv,_vias) & \
	$(call split_session,$*,final,openroad -no_splash,DATABASE=$(call stage_database_final,$*) \
		SPEF_FILE=$(call stage_spef_final,$*,SS) BLOCK_LIBS='$(call stage_block_libs_$*,SS)' \
		SPLIT_FILE=$(SPLIT_PATHS_BUILD)/$*_final.csv,) & \
	status=0; for job in 1 2 3; do wait -n || status=1; done; [ $$status = 0 ]
	@python3 scripts/path_split.py $* --final $(SPLIT_PATHS_BUILD)/$*_final.csv \
		--global-route $(SPLIT_PATHS_BUILD)/$*_global_route.csv --with-vias $(SPLIT_PATHS_BUILD)/$*_vias.csv \
		--summary $(CORRELATION_BUILD)/$*_split.txt

# Stage margins from the correlation
# Each stage's margin must be the one that the written rule gives from how
# far that stage's slack lies above the signed-off slack on the worst
# endpoints of this layout.
margins-derived: margins-derived-lc_slice margins-derived-lc_top

margins-derived-lc_slice margins-derived-lc_top: margins-derived-%: stage-slacks-%
	@mkdir -p $(TIMING_BUILD)/margins
	@python3 scripts/derive_margins.py $* --settings $(FLOW_DIR)/$*/settings.tcl \
		--slacks $(STAGE_SLACK_BUILD) --signoff-report $(SIGNOFF_RUN_$*)/report.json \
		--count $(CORRELATION_COUNT) --summary $(TIMING_BUILD)/margins/$*_derived.txt

# Stage margins
# Each layout step is judged by its last stage report: placement by the
# placed timing, the others by the report that closes their repair.
stage-margins: stage-margins-lc_slice stage-margins-lc_top

stage-margins-lc_slice stage-margins-lc_top: stage-margins-%: $(BUILD)/%/pnr/reports/timing_placed.rpt
	@python3 scripts/check_stage_margins.py $* --settings $(FLOW_DIR)/$*/settings.tcl \
		--reports $(BUILD)/$*/pnr/reports --summary $(TIMING_BUILD)/margins/$*.txt

# Each check on its bad case
# A test passes only when the check fails and prints the expected lines.
TIMING_CASES := tests/cases
TIMING_CASES_BUILD := $(TIMING_BUILD)/cases

# timing_case(name, command)
define timing_case
mkdir -p $(TIMING_CASES_BUILD) && \
if ( $(2) ) > $(TIMING_CASES_BUILD)/$(1).log 2>&1; then \
  echo "FAIL test $(1): the check passed its bad case"; exit 1; \
fi
endef

# timing_line(name, expected line)
define timing_line
if grep -q "$(2)" $(TIMING_CASES_BUILD)/$(1).log; then \
  echo "PASS test $(1): $$(grep -m 1 "$(2)" $(TIMING_CASES_BUILD)/$(1).log)"; \
else \
  tail -n 20 $(TIMING_CASES_BUILD)/$(1).log; echo "FAIL test $(1): no line matches '$(2)'"; exit 1; \
fi
endef

# The flat case's top parasitics leave out the net between its two slices,
# and its clock is far too fast for any register path.
FLAT_CASE := $(TIMING_CASES)/flat_timing_bad
flat_case = TOP_DESIGN=case_top SLICE_DESIGN=case_slice \
	TOP_NETLIST=$(FLAT_CASE)/case_top.v SLICE_NETLIST=$(FLAT_CASE)/case_slice.v \
	TOP_SPEF=$(FLAT_CASE)/$(1) SLICE_SPEF=$(FLAT_CASE)/case_slice.spef \
	SDC_FILE=$(FLAT_CASE)/case.sdc UNANNOTATED_LIMIT=0
MARGIN_CASE := $(TIMING_CASES)/stage_margins_bad

test-timing: tech
	@$(call timing_case,fresh_parasitics_bad,$(call fresh_parasitics,$(FLAT_CASE)/case_top.spef,$(FLAT_CASE)/absent.def))
	@$(call timing_line,fresh_parasitics_bad,^FAIL no layout .*absent.def)
	@$(call timing_case,flat_timing_bad,$(call flat_session,$(call flat_case,case_top.spef),SS,$(TIMING_CASES_BUILD)/flat_timing_bad.rpt,/dev/stdout))
	@$(call timing_line,flat_timing_bad,^FAIL flat timing at SS: setup WNS -)
	@$(call timing_line,flat_timing_bad,^FAIL flat timing at SS: drivers with loads but no parasitics 1, over the limit of 0)
	@$(call timing_case,flat_timing_missing,$(call flat_session,$(call flat_case,absent.spef),SS,$(TIMING_CASES_BUILD)/flat_timing_missing.rpt,/dev/stdout))
	@$(call timing_line,flat_timing_missing,^FAIL flat timing at SS: missing file .*absent.spef)
	@$(call timing_case,clock_arrivals_bad,TOP_DESIGN=case_top TOP_NETLIST=$(FLAT_CASE)/case_top.v \
		TOP_SPEF=$(FLAT_CASE)/case_top.spef BLOCK_DESIGN=case_slice BLOCK_NETLIST=$(FLAT_CASE)/case_slice.v \
		BLOCK_SPEF=$(FLAT_CASE)/case_slice.spef SDC_FILE=$(TIMING_CASES)/clock_arrivals_bad.sdc CORNER=SS \
		TECH_TCL=$(TECH_TCL) REPORT=$(TIMING_CASES_BUILD)/clock_arrivals_bad.rpt \
		sta -no_splash -threads $(TIMING_THREADS) scripts/clock_arrivals.tcl < /dev/null)
	@$(call timing_line,clock_arrivals_bad,^FAIL clock arrivals at SS: clock stray reaches no register)
	@$(call timing_case,ir_spread_bad,python3 scripts/ir_spread.py judge --nets VDD VSS \
		--voltages $(TIMING_CASES)/ir_spread_bad/VDD.voltage.csv $(TIMING_CASES)/ir_spread_bad/VSS.voltage.csv \
		--supply 0.7 --limit 1.7)
	@$(call timing_line,ir_spread_bad,^FAIL spread drop: VSS drops 2.000%, over the limit of 1.7%)
	@$(call timing_case,ir_spread_unsplit,python3 scripts/ir_spread.py split $(TIMING_CASES)/ir_spread_bad/no_supply.lef \
		--piece 2.88 --output $(TIMING_CASES_BUILD)/no_supply_split.lef)
	@$(call timing_line,ir_spread_unsplit,^FAIL spread drop: no supply pin rectangle of VDD, VSS)
	@$(call timing_case,correlation_bad,python3 scripts/slack_correlation.py case_level --count 20 \
		--global-route $(TIMING_CASES)/correlation_bad_global_route.csv --final $(TIMING_CASES)/correlation_bad_final.csv \
		--table $(TIMING_CASES_BUILD)/correlation_bad.csv --summary $(TIMING_CASES_BUILD)/correlation_bad.txt)
	@$(call timing_line,correlation_bad,^FAIL correlation of case_level: mean absolute difference 18.6 ps is over 15 ps)
	@$(call timing_line,correlation_bad,^FAIL correlation of case_level: 95th percentile 41.0 ps is over 35 ps)
	@$(call timing_case,stage_margins_bad,python3 scripts/check_stage_margins.py case_level \
		--settings $(MARGIN_CASE)/settings.tcl --reports $(MARGIN_CASE)/reports)
	@$(call timing_line,stage_margins_bad,sets no setup_margin(placement))
	@$(call timing_line,stage_margins_bad,^FAIL stage margins of case_level: global_route: hold WNS 9.7 ps at FF in 14_route_repair is under its margin of 10 ps)
	@$(call timing_line,stage_margins_bad,^FAIL stage margins of case_level: detail_route: 17_final was made with a hold margin of 8 ps)
	@$(call timing_case,margins_derived_bad,python3 scripts/derive_margins.py case_level --count 5 \
		--settings $(TIMING_CASES)/margins_derived_bad/settings.tcl --slacks $(TIMING_CASES)/margins_derived_bad)
	@$(call timing_line,margins_derived_bad,^FAIL margin derivation of case_level: setup_margin(placement) is 5 ps where the rule asks for 10 ps)
	@$(call timing_line,margins_derived_bad,^FAIL margin derivation of case_level: setup_margin(clock_tree) is 5 ps where the rule asks for 15 ps)
	@$(call timing_line,margins_derived_bad,^FAIL margin derivation of case_level: setup_margin(global_route) is 15 ps, two steps or more over the 5 ps)
	@$(call timing_line,margins_derived_bad,^FAIL margin derivation of case_level: global_route hold: 1 of the compared endpoints are not timed)
