# Layout stages through placement, with the slice's views for the top

FLOW_DIR ?= flow
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_TCL ?= $(BUILD)/tech/tech.tcl
PNR_THREADS ?= 8

NETLIST_lc_slice ?= $(BUILD)/lc_slice/synth/lc_slice.v
NETLIST_lc_top ?= $(BUILD)/lc_top/synth/lc_top.v
SDC_lc_slice ?= constraints/lc_slice.func.sdc
SDC_lc_top ?= constraints/lc_top.func.sdc

VIEW_SDC_lc_slice ?= $(SDC_lc_slice)
VIEW_CORNERS := SS TT FF
SLICE_VIEW_DB ?= $(BUILD)/lc_slice/final/lc_slice.odb
SLICE_VIEWS := $(BUILD)/lc_slice/pnr/views

# Stages and their own scripts
PLACE_STAGES := 1_floorplan 2_pins 3_macros 4_taps 5_power 6_scan \
	7_global_place 8_scan_stitch 9_repair 10_detail_place
script_1_floorplan = $(FLOW_DIR)/floorplan.tcl
script_2_pins = $(FLOW_DIR)/$(1)/pins.tcl
script_3_macros = $(FLOW_DIR)/$(1)/macros.tcl
script_4_taps = $(FLOW_DIR)/taps.tcl
script_5_power = $(FLOW_DIR)/$(1)/power.tcl
script_6_scan = $(FLOW_DIR)/scan.tcl
script_7_global_place = $(FLOW_DIR)/global_place.tcl
script_8_scan_stitch = $(FLOW_DIR)/scan_stitch.tcl
script_9_repair = $(FLOW_DIR)/repair.tcl
script_10_detail_place = $(FLOW_DIR)/detail_place.tcl

# A variant adds stages after global placement
ifneq ($(VARIANT_STAGES),)
PLACE_STAGES := $(filter-out 8_scan_stitch 9_repair 10_detail_place,$(PLACE_STAGES)) \
	$(VARIANT_STAGES) 8_scan_stitch 9_repair 10_detail_place
endif
script_7s_spares = $(FLOW_DIR)/spares.tcl

# Inputs that every stage of a level reads
# The layer RC is named apart, since tech.tcl holds only its path.
# A speed grade or a variant adds its own settings and constraint values.
common_inputs = $(FLOW_DIR)/stage.tcl $(TECH_TCL) $(dir $(TECH_TCL))layer_rc.tcl $(FLOW_DIR)/$(1)/settings.tcl $(wildcard $(FLOW_DIR)/$(1)/slice_array.tcl) \
	$(if $(BUILD_NAME),$(FLOW_DIR)/$(1)/$(BUILD_NAME).tcl $(wildcard $(FLOW_DIR)/$(1)/pins_release_*.csv))
timing_inputs = $(FLOW_DIR)/load_timing.tcl $(SDC_$(1)) $(GRADE_SDC_INPUTS)
corner_inputs = $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/stage_report.tcl $(LAYOUT_HOOKS) $(SDC_$(1)) $(GRADE_SDC_INPUTS)
extra_1_floorplan = $(FLOW_DIR)/$(1)/outline.tcl $(NETLIST_$(1))
extra_7_global_place = $(timing_inputs)
extra_7s_spares = $(FLOW_DIR)/$(1)/spare_plan.tcl scripts/spare_report.py $(timing_inputs)
extra_9_repair = $(corner_inputs)
extra_10_detail_place = $(corner_inputs)

# The top reads the slice's abstract and timing views
top_inputs = $(SLICE_VIEWS)/lc_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/lc_slice_$(corner).lib)

# A stage runs when the digest of its inputs differs from the one kept
# beside its database, so a new time stamp alone redoes nothing.
define run_stage
@mkdir -p $(@D) $(BUILD)/$(LEVEL)/pnr/logs $(BUILD)/$(LEVEL)/pnr/reports
@digest=$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64); \
if [ -f $@ ] && [ "$$digest" = "$$(cat $(basename $@).sha256 2>/dev/null)" ]; then exit 0; fi; \
rm -f $(basename $@).sha256 $(BUILD)/$(LEVEL)/pnr/reports/$(STAGE_NAME).rpt; \
echo "$(LEVEL): $(notdir $(basename $@))"; \
LEVEL=$(LEVEL) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_TCL=$(TECH_TCL) THREADS=$(PNR_THREADS) \
CORNER=$(CORNER) NETLIST=$(NETLIST_$(LEVEL)) SDC_FILE=$(STAGE_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
STAGE_SCRIPT=$(STAGE_SCRIPT) STAGE_IN=$(STAGE_IN) STAGE_OUT=$(STAGE_OUT) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
STAGE_NAME=$(STAGE_NAME) REPORT_DIR=$(BUILD)/$(LEVEL)/pnr/reports TARGET=$@ \
VIEW_SPEF=$(SLICE_PARASITICS)/parasitics/$(CORNER).spef \
$(PNR) $(FLOW_DIR)/stage.tcl < /dev/null > $(BUILD)/$(LEVEL)/pnr/logs/$(STAGE_NAME).log 2>&1 \
|| { tail -n 30 $(BUILD)/$(LEVEL)/pnr/logs/$(STAGE_NAME).log; exit 1; }; \
echo $$digest > $(basename $@).sha256
endef

# A stage's log and figures are named after its target, unless it names them
STAGE_NAME = $(or $(STAGE_LOG),$(notdir $(basename $@)))

# One rule per stage and level
define stage_rule
$(BUILD)/$(1)/pnr/$(2).odb: LEVEL := $(1)
$(BUILD)/$(1)/pnr/$(2).odb: CORNER := SS
$(BUILD)/$(1)/pnr/$(2).odb: STAGE_SDC := $(SDC_$(1))
$(BUILD)/$(1)/pnr/$(2).odb: STAGE_SCRIPT := $(call script_$(2),$(1))
$(BUILD)/$(1)/pnr/$(2).odb: STAGE_IN := $(if $(3),$(BUILD)/$(1)/pnr/$(3).odb)
$(BUILD)/$(1)/pnr/$(2).odb: STAGE_OUT := $(BUILD)/$(1)/pnr/$(2)
$(BUILD)/$(1)/pnr/$(2).odb: $(call script_$(2),$(1)) $(call common_inputs,$(1)) \
		$(call extra_$(2),$(1)) $(if $(3),$(BUILD)/$(1)/pnr/$(3).odb) \
		$(if $(filter lc_top,$(1)),$(top_inputs)) FORCE
	$$(run_stage)
endef

define level_rules
$(foreach stage,$(PLACE_STAGES),$(eval $(call stage_rule,$(1),$(stage),$(previous_$(stage)))))

$(BUILD)/$(1)/pnr/reports/timing_placed.rpt: LEVEL := $(1)
$(BUILD)/$(1)/pnr/reports/timing_placed.rpt: CORNER := SS
$(BUILD)/$(1)/pnr/reports/timing_placed.rpt: STAGE_SDC := $(SDC_$(1))
$(BUILD)/$(1)/pnr/reports/timing_placed.rpt: STAGE_SCRIPT := $(FLOW_DIR)/timing.tcl
$(BUILD)/$(1)/pnr/reports/timing_placed.rpt: STAGE_IN := $(BUILD)/$(1)/pnr/10_detail_place.odb
$(BUILD)/$(1)/pnr/reports/timing_placed.rpt: STAGE_OUT :=
$(BUILD)/$(1)/pnr/reports/timing_placed.rpt: $(FLOW_DIR)/timing.tcl $(call common_inputs,$(1)) \
		$(timing_inputs) $(BUILD)/$(1)/pnr/10_detail_place.odb FORCE
	$$(run_stage)

place-$(1): $(BUILD)/$(1)/pnr/reports/timing_placed.rpt
global-place-$(1): $(BUILD)/$(1)/pnr/8_scan_stitch.odb
.PHONY: place-$(1) global-place-$(1)
endef

previous_2_pins := 1_floorplan
previous_3_macros := 2_pins
previous_4_taps := 3_macros
previous_5_power := 4_taps
previous_6_scan := 5_power
previous_7_global_place := 6_scan
previous_7s_spares := 7_global_place
previous_8_scan_stitch := $(if $(VARIANT_STAGES),$(lastword $(VARIANT_STAGES)),7_global_place)
previous_9_repair := 8_scan_stitch
previous_10_detail_place := 9_repair

$(eval $(call level_rules,lc_slice))
$(eval $(call level_rules,lc_top))

# Sign-off's extraction of the routed slice, for its timing views
SLICE_PARASITICS := $(SLICE_VIEWS)/signoff
SLICE_PARASITICS_INPUTS := $(BUILD)/lc_slice/final/lc_slice.def $(BUILD)/lc_slice/final/lc_slice.gds \
	$(CONFIG_lc_slice) $(shell sed -n 's/^include = \[\(.*\)\]/\1/p' $(CONFIG_lc_slice) | tr -d '",')
$(SLICE_PARASITICS)/parasitics/SS.spef: $(SLICE_PARASITICS_INPUTS) FORCE
	@digest=$$({ cat $(filter-out FORCE,$^); signoff --version; } | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$digest" = "$$(cat $(SLICE_VIEWS)/parasitics.sha256 2>/dev/null)" ]; then exit 0; fi; \
	rm -f $(SLICE_VIEWS)/parasitics.sha256; echo "lc_slice: sign-off parasitics"; \
	signoff run $(CONFIG_lc_slice) -D build=$(BUILD) --only parasitics --out $(SLICE_PARASITICS) \
		> $(SLICE_VIEWS)/parasitics.log 2>&1 || { tail -n 20 $(SLICE_VIEWS)/parasitics.log; exit 1; }; \
	for corner in $(VIEW_CORNERS); do \
	  [ -s $(SLICE_PARASITICS)/parasitics/$$corner.spef ] || { echo "FAIL no $$corner parasitics from sign-off"; exit 1; }; \
	done; \
	echo $$digest > $(SLICE_VIEWS)/parasitics.sha256

# Slice views for the top, one session a corner
define view_rule
$(SLICE_VIEWS)/lc_slice_$(1).lib: LEVEL := lc_slice
$(SLICE_VIEWS)/lc_slice_$(1).lib: CORNER := $(1)
$(SLICE_VIEWS)/lc_slice_$(1).lib: STAGE_SDC := $(VIEW_SDC_lc_slice)
$(SLICE_VIEWS)/lc_slice_$(1).lib: STAGE_SCRIPT := $(FLOW_DIR)/timing_model.tcl
$(SLICE_VIEWS)/lc_slice_$(1).lib: STAGE_IN := $(SLICE_VIEW_DB)
$(SLICE_VIEWS)/lc_slice_$(1).lib: STAGE_OUT :=
$(SLICE_VIEWS)/lc_slice_$(1).lib: $(FLOW_DIR)/timing_model.tcl $(call common_inputs,lc_slice) \
		$(FLOW_DIR)/load_timing.tcl $(VIEW_SDC_lc_slice) $(GRADE_SDC_INPUTS) $(SLICE_VIEW_DB) \
		$(SLICE_PARASITICS)/parasitics/SS.spef FORCE
	$$(run_stage)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(SLICE_VIEWS)/lc_slice.lef: LEVEL := lc_slice
$(SLICE_VIEWS)/lc_slice.lef: CORNER := SS
$(SLICE_VIEWS)/lc_slice.lef: STAGE_SDC := $(VIEW_SDC_lc_slice)
$(SLICE_VIEWS)/lc_slice.lef: STAGE_SCRIPT := $(FLOW_DIR)/abstract.tcl
$(SLICE_VIEWS)/lc_slice.lef: STAGE_IN := $(SLICE_VIEW_DB)
$(SLICE_VIEWS)/lc_slice.lef: STAGE_OUT :=
$(SLICE_VIEWS)/lc_slice.lef: $(FLOW_DIR)/abstract.tcl $(call common_inputs,lc_slice) $(SLICE_VIEW_DB) FORCE
	$(run_stage)

# Pictures of the placed levels, drawn large and reduced so that every cell
# shows in a small file
IMAGE_WIDTH ?= 640

doc/images/%_placed.png: $(BUILD)/%/pnr/10_detail_place.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(@D) $(BUILD)/$*/pnr/logs
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) TECH_TCL=$(TECH_TCL) \
	SLICE_VIEWS=$(SLICE_VIEWS) CORNER=SS IMAGE_DEF=$(BUILD)/$*/pnr/10_detail_place.def \
	IMAGE_FILE=$(BUILD)/$*/pnr/placed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash $(FLOW_DIR)/image.tcl > $(BUILD)/$*/pnr/logs/image.log 2>&1
	convert $(BUILD)/$*/pnr/placed_full.png -resize $(IMAGE_WIDTH) -colors 32 PNG8:$@

# The placed top with its slices, SRAMs, bus stages and channels labelled
doc/images/lc_top_labelled.png: $(BUILD)/lc_top/pnr/10_detail_place.odb $(FLOW_DIR)/image.tcl scripts/label_placement.py
	@mkdir -p $(@D) $(BUILD)/lc_top/pnr/logs
	LEVEL=lc_top PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) TECH_TCL=$(TECH_TCL) \
	SLICE_VIEWS=$(SLICE_VIEWS) CORNER=SS IMAGE_DEF=$(BUILD)/lc_top/pnr/10_detail_place.def IMAGE_DIE=1 \
	IMAGE_FILE=$(BUILD)/lc_top/pnr/placed_die.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash $(FLOW_DIR)/image.tcl > $(BUILD)/lc_top/pnr/logs/image_labelled.log 2>&1
	python3 scripts/label_placement.py $(BUILD)/lc_top/pnr/10_detail_place.def $(BUILD)/lc_top/pnr/placed_die.png \
		--slice-size 67.392 83.7 --sram-size 16.72 84 --output $(BUILD)/lc_top/pnr/placed_labelled.png
	convert $(BUILD)/lc_top/pnr/placed_labelled.png -resize 560 -colors 64 PNG8:$@

# The top is drawn without its M6 and M7 wiring and their vias, which cover
# the slices
IMAGE_HIDE_lc_top := M6 M7 V5 V6
IMAGE_HIDE_lc_slice :=

define routed_image_rule
doc/images/$(1)_routed.png: $(BUILD)/$(1)/final/$(1).odb $(FLOW_DIR)/image.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/pnr/logs
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) TECH_TCL=$(TECH_TCL) \
	SLICE_VIEWS=$(SLICE_VIEWS) CORNER=SS IMAGE_DEF=$(BUILD)/$(1)/final/$(1).def IMAGE_HIDE_LAYERS='$(IMAGE_HIDE_$(1))' \
	IMAGE_FILE=$(BUILD)/$(1)/final/routed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash $(FLOW_DIR)/image.tcl > $(BUILD)/$(1)/pnr/logs/image_routed.log 2>&1
	convert $(BUILD)/$(1)/final/routed_full.png -resize $(IMAGE_WIDTH) -colors 32 PNG8:$$@
endef
$(foreach level,lc_slice lc_top,$(eval $(call routed_image_rule,$(level))))

views-lc_slice: $(top_inputs)
images: $(foreach level,lc_slice lc_top,doc/images/$(level)_placed.png doc/images/$(level)_routed.png) \
	doc/images/lc_top_labelled.png

# Floorplan and scan targets of the placed levels
check-floorplan: place-lc_slice place-lc_top
	python3 scripts/check_floorplan.py lc_slice --build $(BUILD)
	python3 scripts/check_floorplan.py lc_top --build $(BUILD)

test-check-floorplan:
	python3 tests/test_check_floorplan.py

.PHONY: FORCE views-lc_slice images check-floorplan test-check-floorplan
FORCE:

# Clock tree, routing and fill
# Every stage from the clock tree on times the slow and fast corners together
# and reports its figures against its own margins in reports/.
ROUTE_STAGES := 11_clock_tree 12_clock_repair 13_global_route 14_route_repair \
	15_detail_route 16_fill 17_eco
script_11_clock_tree = $(FLOW_DIR)/clock_tree.tcl
script_12_clock_repair = $(FLOW_DIR)/clock_repair.tcl
script_13_global_route = $(FLOW_DIR)/global_route.tcl
script_14_route_repair = $(FLOW_DIR)/route_repair.tcl
script_15_detail_route = $(FLOW_DIR)/detail_route.tcl
script_16_fill = $(FLOW_DIR)/fill.tcl
script_17_eco = $(FLOW_DIR)/eco.tcl

$(foreach stage,$(ROUTE_STAGES),$(eval extra_$(stage) = $$(corner_inputs)))

previous_11_clock_tree := 10_detail_place
previous_12_clock_repair := 11_clock_tree
previous_13_global_route := 12_clock_repair
previous_14_route_repair := 13_global_route
previous_15_detail_route := 14_route_repair
previous_16_fill := 15_detail_route
previous_17_eco := 16_fill

# Final database, DEF, netlist and GDS of a level
FINAL_GDS_INPUTS = $(FLOW_DIR)/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt
define final_rules
$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rule,$(1),$(stage),$(previous_$(stage)))))

$(BUILD)/$(1)/final/$(1).odb: LEVEL := $(1)
$(BUILD)/$(1)/final/$(1).odb: CORNER := SS
$(BUILD)/$(1)/final/$(1).odb: STAGE_SDC := $(SDC_$(1))
$(BUILD)/$(1)/final/$(1).odb: STAGE_SCRIPT := $(FLOW_DIR)/final.tcl
$(BUILD)/$(1)/final/$(1).odb: STAGE_IN := $(BUILD)/$(1)/pnr/17_eco.odb
$(BUILD)/$(1)/final/$(1).odb: STAGE_OUT := $(BUILD)/$(1)/final/$(1)
$(BUILD)/$(1)/final/$(1).odb: private STAGE_LOG := 17_final
$(BUILD)/$(1)/final/$(1).odb: $(FLOW_DIR)/final.tcl $(call common_inputs,$(1)) $(call corner_inputs,$(1)) \
		$(BUILD)/$(1)/pnr/17_eco.odb $(if $(filter lc_top,$(1)),$(top_inputs)) FORCE
	$$(run_stage)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb $(FINAL_GDS_INPUTS) $(if $(filter lc_top,$(1)),$(SLICE_GDS))
	@echo "$(1): gds"
	@$(call merge_gds,$(1),$(if $(filter lc_top,$(1)),$(SLICE_VIEWS)/lc_slice.lef,),$(if $(filter lc_top,$(1)),$(SLICE_GDS)))

route-$(1): $(BUILD)/$(1)/final/$(1).gds
.PHONY: route-$(1)
endef

# The GDS takes the platform's cell layouts, and at the top the routed
# slice's. The SRAMs have no layout and stay empty cells.
SLICE_GDS := $(BUILD)/lc_slice/final/lc_slice.gds
merge_gds = klayout -zz -r $(FLOW_DIR)/merge_gds.py \
	-rd def_file=$(BUILD)/$(1)/final/$(1).def -rd out=$(BUILD)/$(1)/final/$(1).gds \
	-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_list=$(TECH_DIR)/lefs.txt \
	-rd cell_gds='$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)' \
	-rd block_lefs='$(2)' -rd block_gds='$(3)' -rd allow_empty='fakeram.*' \
	> $(BUILD)/$(1)/pnr/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/pnr/logs/gds.log; exit 1; }

$(eval $(call final_rules,lc_slice))
$(eval $(call final_rules,lc_top))

route: route-lc_slice route-lc_top
.PHONY: route
