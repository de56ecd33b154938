# Layer RC fitted to OpenRCX extraction of the routed levels

RCFIT_BUILD := $(BUILD)/rcfit
RCFIT_THREADS := 4
RCFIT_LEVELS := lc_slice lc_top
LAYER_RC_FITTED ?= flow/tech/layer_rc_fitted.tcl
LAYER_RC_TOLERANCE := 0.05

.PHONY: fit-layer-rc check-layer-rc test-rcfit

# rcfit_extract(level, folder)
define rcfit_extract
mkdir -p $(2)/$(1) && \
LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_TCL=$(TECH_TCL) THREADS=$(RCFIT_THREADS) \
CORNER=SS SLICE_VIEWS=$(SLICE_VIEWS) LAYOUT=$(BUILD)/$(1)/final/$(1).def \
LENGTH_FILE=$(2)/$(1)/lengths.csv SPEF_FILE=$(2)/$(1)/$(1).spef \
openroad -no_splash -threads $(RCFIT_THREADS) scripts/fit_layer_rc.tcl < /dev/null > $(2)/$(1)/extract.log 2>&1 \
|| { tail -n 20 $(2)/$(1)/extract.log; exit 1; }
endef

# rcfit_layouts(folder): the fit's --layout arguments of both levels
rcfit_layouts = $(foreach level,$(RCFIT_LEVELS),--layout $(1)/$(level)/lengths.csv $(1)/$(level)/$(level).spef)

# One set of values serves both levels, so the fit takes their nets
# together. The committed file then feeds every later build, which changes
# the layouts that a new fit would read: run this by hand after a routed
# build and commit the result with its figures.
fit-layer-rc: $(BUILD)/lc_slice/final/lc_slice.odb $(BUILD)/lc_top/final/lc_top.odb
	@echo "extraction of lc_slice" && $(call rcfit_extract,lc_slice,$(RCFIT_BUILD))
	@echo "extraction of lc_top" && $(call rcfit_extract,lc_top,$(RCFIT_BUILD))
	python3 scripts/fit_layer_rc.py --platform-rc $(PLATFORM_DIR)/setRC.tcl $(call rcfit_layouts,$(RCFIT_BUILD)) \
		--table $(RCFIT_BUILD)/fit.txt -o $(LAYER_RC_FITTED)

# The values in use against a new fit of the routed levels
check-layer-rc: $(BUILD)/lc_slice/final/lc_slice.odb $(BUILD)/lc_top/final/lc_top.odb
	@echo "extraction of lc_slice" && $(call rcfit_extract,lc_slice,$(RCFIT_BUILD))
	@echo "extraction of lc_top" && $(call rcfit_extract,lc_top,$(RCFIT_BUILD))
	@python3 scripts/fit_layer_rc.py --platform-rc $(PLATFORM_DIR)/setRC.tcl $(call rcfit_layouts,$(RCFIT_BUILD)) \
		--committed $(LAYER_RC_FITTED) --tolerance $(LAYER_RC_TOLERANCE) \
		--table $(RCFIT_BUILD)/check.txt -o $(RCFIT_BUILD)/refit.tcl

# The fit on its bad cases
RCFIT_CASE := tests/cases/rcfit_no_nets
rcfit_case = python3 scripts/fit_layer_rc.py --platform-rc $(PLATFORM_DIR)/setRC.tcl \
	--layout $(RCFIT_CASE)/lengths.csv $(RCFIT_CASE)/$(1) -o $(CASES_BUILD)/rcfit_$(1).tcl

test-rcfit:
	@$(call expect_failure,rcfit_no_nets,$(call rcfit_case,layout.spef))
	@$(call expect_line,rcfit_no_nets,^FAIL layer RC fit: no routed signal nets in both)
	@$(call expect_failure,rcfit_missing,$(call rcfit_case,absent.spef))
	@$(call expect_line,rcfit_missing,^FAIL layer RC fit: missing file .*absent.spef)
	@$(call expect_failure,rcfit_committed_missing,$(call rcfit_case,layout.spef) --committed $(RCFIT_CASE)/absent.tcl)
	@$(call expect_line,rcfit_committed_missing,^FAIL layer RC fit: missing file .*absent.tcl)
	@$(call expect_failure,rcfit_tolerance,python3 scripts/fit_layer_rc.py --platform-rc $(PLATFORM_DIR)/setRC.tcl \
		--layout tests/cases/rcfit_tolerance/lengths.csv tests/cases/rcfit_tolerance/layout.spef \
		--committed tests/cases/rcfit_tolerance/in_use.tcl --tolerance $(LAYER_RC_TOLERANCE) -o $(CASES_BUILD)/rcfit_tolerance.tcl)
	@$(call expect_line,rcfit_tolerance,^FAIL layer RC in use: M4/C in use 1.8150e-01 against 1.6500e-01 from a new fit (+10.0%))
