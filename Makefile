# Levanter-LC build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

# A speed grade other than release 1.3's, or a variant of its layout, builds
# in a folder of its own (mk/grade.mk). Every tool that reads the constraints
# finds the grade in LC_GRADE, and the layout settings find the variant in
# LC_VARIANT.
GRADE ?=
VARIANT ?=
ifneq ($(and $(GRADE),$(VARIANT)),)
$(error GRADE and VARIANT name two builds; give one)
endif
BUILD_NAME := $(GRADE)$(VARIANT)
ifneq ($(BUILD_NAME),)
BUILD ?= build/$(BUILD_NAME)
endif
export LC_GRADE := $(GRADE)
export LC_VARIANT := $(VARIANT)

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR := $(BUILD)/tech
TECH_TCL ?= $(TECH_DIR)/tech.tcl

# Sign-off reads the layouts and views of this build folder. It records the
# files that it judged by their path in the checkout and leaves out any
# outside it, and the top's check of its hardened slices then finds no
# record of their GDS. A build folder elsewhere is reached through a link.
SIGNOFF_VARS = -D build=$(BUILD)

.PHONY: check-build-folder
check-build-folder:
	@case "$(abspath $(BUILD))/" in "$(CURDIR)"/*) ;; \
	*) echo "FAIL BUILD=$(BUILD) lies outside the checkout; link it from inside (ln -s $(BUILD) NAME, BUILD=NAME)"; exit 1;; \
	esac

include tools/tools.mk

# Speed grades and variants: sources and settings
ifneq ($(VARIANT),)
include variants/$(VARIANT)/variant.mk
endif
include mk/grade.mk

# Sign-off configuration of each level, and of each level at a grade or in a
# variant
CONFIG_lc_slice := signoff/lc_slice$(if $(BUILD_NAME),-$(BUILD_NAME)).toml
CONFIG_lc_top := signoff/lc_top$(if $(BUILD_NAME),-$(BUILD_NAME)).toml

# Content digests
# A stage runs only when the digest of its input files and settings differs
# from the one that its last good run kept, so a new date alone redoes
# nothing. digest(stamp, files, words) writes stamp.new, and keep(stamp)
# accepts it once the stage has passed.
digest = mkdir -p $(dir $(1)) && { sha256sum $(2); printf '%s\n' "$(3)"; } | sha256sum > $(1).new
changed = ! cmp -s $(1).new $(1)
keep = mv $(1).new $(1)

.PHONY: all tech synth synth-lc_slice synth-lc_top equiv equiv-lc_slice equiv-lc_top

all: synth

# Technology
TECH_INPUTS := flow/tech/tech_setup.tcl flow/tech/layer_rc_fitted.tcl $(addprefix $(PLATFORM_DIR)/,config.mk rcx_patterns.rules)
TECH_WORDS = $(PLATFORM_DIR) $$(ls -l $(PLATFORM_DIR)/lib/NLDM $(PLATFORM_DIR)/lef | sha256sum)

tech:
	@$(call digest,$(TECH_DIR)/inputs.sha256,$(TECH_INPUTS),$(TECH_WORDS))
	@if $(call changed,$(TECH_DIR)/inputs.sha256); then \
	  tclsh flow/tech/tech_setup.tcl $(PLATFORM_DIR) $(TECH_DIR) && \
	  $(call keep,$(TECH_DIR)/inputs.sha256); \
	else echo "tech: up to date"; fi

# Files of the technology set-up, made by the target above
$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.json $(TECH_DIR)/layer_rc.tcl: tech ;

# Synthesis
# A grade or a variant reads release 1.3's RTL from its patched copy, and a
# variant adds the files and defines of variants/VARIANT/variant.mk.
RTL_ROOT := $(if $(BUILD_NAME),$(BUILD)/src/rtl,rtl)
SLICE_SOURCES := $(patsubst rtl/%,$(RTL_ROOT)/%,$(sort $(wildcard rtl/common/*.v rtl/slice/*.v)))
TOP_SOURCES := $(patsubst rtl/%,$(RTL_ROOT)/%,$(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v) $(VARIANT_TOP_FILES)))
GRADE_SDC_INPUTS := $(if $(GRADE),constraints/$(GRADE).tcl)
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk scripts/unit_counts.py scripts/check_vt_share.py \
	/opt/signoff/sdc.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.json $(TECH_DIR)/layer_rc.tcl $(GRADE_SDC_INPUTS)

# Cells by unit and the SLVT share of a synthesized level
synth_counts = python3 scripts/unit_counts.py $(1)/$(2).v --depth 2 -o $(1)/unit_counts.txt \
	--liberty $$(cat $(TECH_DIR)/libs_slow.txt $(TECH_DIR)/macro_libs.txt) > /dev/null && \
	python3 scripts/check_vt_share.py $(TECH_DIR)/tech.json $(1)/$(2).v | tee $(1)/vt_share.txt

SLICE_SYNTH := $(BUILD)/lc_slice/synth
SLICE_SDC := constraints/lc_slice.func.sdc
SLICE_PARAMETERS ?=
SLICE_SYNTH_OPTIONS = -resets rst_n $(if $(SLICE_PARAMETERS),-parameters '$(SLICE_PARAMETERS)')

# The slice stays a black box in the top until its placed views exist.
TOP_SYNTH := $(BUILD)/lc_top/synth
TOP_SDC := constraints/lc_top.func.sdc
TOP_VIEWS ?=
TOP_SYNTH_OPTIONS = -resets 'rst_core_n rst_bus_n rst_reg_n' \
	$(if $(TOP_VIEWS),-views '$(TOP_VIEWS)',-blackboxes lc_slice) \
	$(if $(VARIANT_DEFINES),-defines '$(VARIANT_DEFINES)')

synth: synth-lc_slice synth-lc_top

synth-lc_slice: tech grade-sources
	@$(call digest,$(SLICE_SYNTH)/inputs.sha256,$(SLICE_SOURCES) $(SLICE_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(SLICE_SYNTH_OPTIONS))
	@if $(call changed,$(SLICE_SYNTH)/inputs.sha256); then \
	  echo "synthesis of lc_slice"; \
	  $(call synth_level,lc_slice,$(SLICE_SYNTH),$(SLICE_SDC),$(SLICE_SOURCES),$(SLICE_SYNTH_OPTIONS)) && \
	  $(call synth_counts,$(SLICE_SYNTH),lc_slice) && \
	  $(call keep,$(SLICE_SYNTH)/inputs.sha256); \
	else echo "synth-lc_slice: up to date"; cat $(SLICE_SYNTH)/vt_share.txt; fi

synth-lc_top: tech grade-sources
	@$(call digest,$(TOP_SYNTH)/inputs.sha256,$(TOP_SOURCES) $(TOP_SDC) $(SYNTH_INPUTS) $(TOP_VIEWS),$(SYNTH_VERSION) $(TOP_SYNTH_OPTIONS))
	@if $(call changed,$(TOP_SYNTH)/inputs.sha256); then \
	  echo "synthesis of lc_top"; \
	  $(call synth_level,lc_top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_SOURCES),$(TOP_SYNTH_OPTIONS)) && \
	  $(call synth_counts,$(TOP_SYNTH),lc_top) && \
	  $(call keep,$(TOP_SYNTH)/inputs.sha256); \
	else echo "synth-lc_top: up to date"; cat $(TOP_SYNTH)/vt_share.txt; fi

# Equivalence
# The top is compared with the slice as a black box, since the slice is proved
# at its own level.
EQUIV_SLICE := $(BUILD)/eq/lc_slice
EQUIV_TOP := $(BUILD)/eq/lc_top
SLICE_CLOCKS := clk_core
TOP_CLOCKS := clk_core clk_bus clk_reg
TOP_RESETS := rst_core_n=0 rst_bus_n=0 rst_reg_n=0

equiv: equiv-lc_slice equiv-lc_top

equiv-lc_slice: synth-lc_slice
	@$(call digest,$(EQUIV_SLICE).sha256,$(SLICE_SYNTH)/lc_slice.v $(SLICE_SYNTH)/inputs.sha256 $(SLICE_SOURCES) tools/tools.mk,$(EQUIV_VERSION) $(SLICE_CLOCKS) $(SLICE_PARAMETERS))
	@if $(call changed,$(EQUIV_SLICE).sha256); then \
	  echo "equivalence of lc_slice"; \
	  $(call equiv_level,lc_slice,$(SLICE_SYNTH)/lc_slice.v,$(SLICE_SYNTH)/stages,$(EQUIV_SLICE),$(SLICE_SOURCES),$(SLICE_CLOCKS),$(SLICE_PARAMETERS)) && \
	  $(call keep,$(EQUIV_SLICE).sha256); \
	else echo "equiv-lc_slice: up to date"; fi

equiv-lc_top: synth-lc_top
	@$(call digest,$(EQUIV_TOP).sha256,$(TOP_SYNTH)/lc_top.v $(TOP_SYNTH)/inputs.sha256 $(TOP_SOURCES) tools/tools.mk,$(EQUIV_VERSION) $(TOP_CLOCKS) $(TOP_RESETS))
	@if $(call changed,$(EQUIV_TOP).sha256); then \
	  echo "equivalence of lc_top"; \
	  $(call equiv_level,lc_top,$(TOP_SYNTH)/lc_top.v,$(TOP_SYNTH)/stages,$(EQUIV_TOP),$(TOP_SOURCES),$(TOP_CLOCKS),,lc_slice,$(TOP_RESETS)) && \
	  $(call keep,$(EQUIV_TOP).sha256); \
	else echo "equiv-lc_top: up to date"; fi

# The netlists are made by the synthesis targets above, which redo a level
# only when its inputs changed.
$(SLICE_SYNTH)/lc_slice.v: synth-lc_slice ;
$(TOP_SYNTH)/lc_top.v: synth-lc_top ;

# Floorplan, placement and views
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# Own checks: scan shift, four-state reset, SLVT share, flat timing,
# slack correlation and stage margins
include mk/checks.mk
include mk/timing.mk

# Layer RC fitted to extraction
include mk/rcfit.mk

# ECO stage shown on a slice that misses hold
include mk/eco_demo.mk

# Hand-off views, the flow's baseline and their checks
include mk/handoff.mk

# Functional ECOs on the released layout, one folder each
include $(wildcard eco/*/*.mk)

# Feed points of the top, standing for the ASIC's bumps: each rail's 16 um
# bumps on a 50 um grid, fed at three points along each M9 strap under them
TOP_POWER_SOURCES := signoff/lc_top.power.toml

$(TOP_POWER_SOURCES): $(BUILD)/lc_top/final/lc_top.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/lc_top/final/lc_top.def --pitch 50 --pad 16 \
		--points -7 0 7 --output $@

# Sign-off of every level from a clean checkout to GDS: each level's whole
# sign-off run, then the own checks, and at a speed grade or in a variant the
# check of the layer RC fit on its layouts and the variant's own checks.
# Every step runs, and make fails at the end if any failed.
.PHONY: signoff
signoff: check-build-folder route-lc_slice route-lc_top $(TOP_POWER_SOURCES)
	@failed=""; \
	signoff run $(CONFIG_lc_slice) $(SIGNOFF_VARS) --out $(BUILD)/signoff/lc_slice $(SIGNOFF_FLAGS) || failed="$$failed lc_slice"; \
	signoff run $(CONFIG_lc_top) $(SIGNOFF_VARS) --out $(BUILD)/signoff/lc_top $(SIGNOFF_FLAGS) || failed="$$failed lc_top"; \
	for target in final-checks check-floorplan timing-checks $(if $(BUILD_NAME),check-layer-rc) $(VARIANT_CHECKS); do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The scan shift and SLVT share checks on each level's final netlist and
# layout, and the four-state reset checks
FINAL_CHECK_FILES := SCAN_NETLIST_lc_slice=$(BUILD)/lc_slice/final/lc_slice.v \
	SCAN_NETLIST_lc_top=$(BUILD)/lc_top/final/lc_top.v SCAN_MACROS_lc_top=$(BUILD)/lc_slice/final/lc_slice.v \
	VT_DEF_lc_slice=$(BUILD)/lc_slice/final/lc_slice.def VT_DEF_lc_top=$(BUILD)/lc_top/final/lc_top.def

.PHONY: final-checks
final-checks: route-lc_slice route-lc_top
	$(MAKE) checks $(FINAL_CHECK_FILES) SCAN_DEPENDS_lc_slice= SCAN_DEPENDS_lc_top= VT_DEPENDS=

# Equivalence of the placed slice, whose scan chains are stitched
EQUIV_SLICE_PLACED := $(BUILD)/eq/lc_slice_placed
SLICE_PLACED_NETLIST := $(BUILD)/lc_slice/pnr/10_detail_place.v

equiv-lc_slice-placed: place-lc_slice
	@$(call digest,$(EQUIV_SLICE_PLACED).sha256,$(SLICE_PLACED_NETLIST) $(SLICE_SOURCES) tools/tools.mk,$(EQUIV_VERSION) $(SLICE_CLOCKS) $(SLICE_PARAMETERS))
	@if $(call changed,$(EQUIV_SLICE_PLACED).sha256); then \
	  echo "equivalence of the placed lc_slice"; \
	  $(call equiv_level,lc_slice,$(SLICE_PLACED_NETLIST),$(SLICE_SYNTH)/stages,$(EQUIV_SLICE_PLACED),$(SLICE_SOURCES),$(SLICE_CLOCKS),$(SLICE_PARAMETERS)) && \
	  $(call keep,$(EQUIV_SLICE_PLACED).sha256); \
	else echo "equiv-lc_slice-placed: up to date"; fi

# Tests
# The model and check tests, the unit benches of the generator and the refit
# core and its reject count, and the sign-off command's lock, design and
# bench checks at both levels and on the changed top of each ECO. The
# 1.125 GHz grade's and the spare-cell base's bench is release 1.3's, so
# their configurations take the lock and design checks.
SIGNOFF_OUT := $(BUILD)/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-model test-units test-function early ci equiv-lc_slice-placed

test-model: tech
	python3 -m pytest -q -p no:cacheprovider tests/model tests/test_check_floorplan.py

test-units:
	BUILD_DIR=$(BUILD)/unit/gauss bash tests/unit/gauss/run.sh
	BUILD_DIR=$(BUILD)/unit/refit bash tests/unit/refit/run.sh
	BUILD_DIR=$(BUILD)/unit/refit_rejects bash tests/unit/refit_rejects/run.sh

test-function:
	signoff run signoff/lc_slice.toml $(SIGNOFF_VARS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-lc_slice
	signoff run signoff/lc_top.toml $(SIGNOFF_VARS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-lc_top
	$(MAKE) --no-print-directory eco-count-clear-sources
	signoff run signoff/lc_top.eco1.toml $(SIGNOFF_VARS) -D eco_build=$(ECO_COUNT_CLEAR) --only $(FUNCTION_CHECKS) \
		--out $(SIGNOFF_OUT)/function-lc_top-eco1
	$(MAKE) --no-print-directory grade-sources GRADE=g1125 BUILD=$(BUILD)/g1125
	signoff run signoff/lc_slice-g1125.toml -D build=$(BUILD)/g1125 --only lock,design --out $(SIGNOFF_OUT)/function-lc_slice-g1125
	signoff run signoff/lc_top-g1125.toml -D build=$(BUILD)/g1125 --only lock,design --out $(SIGNOFF_OUT)/function-lc_top-g1125
	$(MAKE) --no-print-directory grade-sources VARIANT=sp BUILD=$(BUILD)/sp
	signoff run signoff/lc_slice-sp.toml -D build=$(BUILD)/sp --only lock,design --out $(SIGNOFF_OUT)/function-lc_slice-sp
	signoff run signoff/lc_top-sp.toml -D build=$(BUILD)/sp --only lock,design --out $(SIGNOFF_OUT)/function-lc_top-sp
	$(MAKE) --no-print-directory eco-count-saturate-sources VARIANT=sp BUILD=$(BUILD)/sp
	signoff run signoff/lc_top-eco2.toml -D build=$(BUILD)/sp -D eco_build=$(BUILD)/sp/eco/count_saturate \
		--only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-lc_top-eco2

test: test-model test-units test-function

# Early sign-off of each level on its placed layout
early: place-lc_slice place-lc_top
	signoff run $(CONFIG_lc_slice) $(SIGNOFF_VARS) --early $(BUILD)/lc_slice/pnr/10_detail_place.def --out $(SIGNOFF_OUT)/early-lc_slice
	signoff run $(CONFIG_lc_top) $(SIGNOFF_VARS) --early $(BUILD)/lc_top/pnr/10_detail_place.def --out $(SIGNOFF_OUT)/early-lc_top

# What CI runs on every landing
ci: test test-checks test-timing test-rcfit test-handoff test-eco-count-clear-handoff test-eco-count-saturate test-eco-count-saturate-handoff check-scan check-reset equiv-lc_slice-placed early
	python3 scripts/check_floorplan.py lc_slice --build $(BUILD)
	python3 scripts/check_floorplan.py lc_top --build $(BUILD)
