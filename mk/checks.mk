# The project's own scan shift, reset and SLVT share checks

include tools/checks.mk

CHECKS_BUILD := $(BUILD)/checks
CHECK_CELLS := $(CHECKS_BUILD)/cells
CELL_MODELS := $(CHECK_CELLS)/asap7_R.v $(CHECK_CELLS)/asap7_L.v $(CHECK_CELLS)/asap7_SL.v
SRAM_MODELS := sim/fakeram7_256x32.v sim/fakeram_256x128.v

.PHONY: checks check-scan check-reset check-vt-share test-checks \
	check-scan-lc_slice check-scan-lc_top check-reset-rtl check-reset-synth

checks: check-scan check-reset check-vt-share

# Cell models
# The kit models only its RVT cells, and the netlists hold LVT and SLVT cells
# of the same functions, so we rename a copy for each. Every copy also gives
# the flops 20 ps from clock to output, because behind a zero-delay clock tree
# a flop can otherwise take its neighbour's new value in the same edge (seen
# in Icarus with ten clock buffers).
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_SOURCES := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v

$(CHECK_CELLS)/asap7_%.v: $(CELL_MODEL_SOURCES)
	@mkdir -p $(@D)
	sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		-e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' $^ > $@.new
	@test "$$(grep -c 'buf #0.02' $@.new)" -gt 0
	mv $@.new $@

# Scan shift
# Every clock runs at 100 MHz with scan_en high. The top is simulated with the
# slice's stitched netlist in each slice, so chains 0 to 7 run through them.
SCAN_NETLIST_lc_slice ?= $(BUILD)/lc_slice/pnr/8_scan_stitch.v
SCAN_NETLIST_lc_top ?= $(BUILD)/lc_top/pnr/8_scan_stitch.v
SCAN_MACROS_lc_slice ?=
SCAN_MACROS_lc_top ?= $(SCAN_NETLIST_lc_slice)
SCAN_DEPENDS_lc_slice ?= global-place-lc_slice
SCAN_DEPENDS_lc_top ?= global-place-lc_slice global-place-lc_top

# scan_check(level, netlist, macro netlists, work dir)
define scan_check
python3 scripts/scan_shift.py bench $(1) $(2) $(foreach macro,$(3),--macro $(macro)) --out $(4) && \
{ $(call check_sim,scan_shift_tb,$(4)/scan_shift_tb.v $(CELL_MODELS) $(SRAM_MODELS) $(3) $(2),,$(4)/sim.log) \
	|| { tail -n 20 $(4)/sim.log; false; }; } && \
python3 scripts/scan_shift.py judge $(4) $(4)/sim.log
endef

check-scan: check-scan-lc_slice check-scan-lc_top

check-scan-lc_slice: $(CELL_MODELS) $(SCAN_DEPENDS_lc_slice)
check-scan-lc_top: $(CELL_MODELS) $(SCAN_DEPENDS_lc_top)

check-scan-lc_slice check-scan-lc_top: check-scan-%:
	@echo "scan shift of $*"
	@TIMEFORMAT="scan shift of $*: %R s"; \
	time { $(call scan_check,$*,$(SCAN_NETLIST_$*),$(SCAN_MACROS_$*),$(CHECKS_BUILD)/scan_$*); }

# Reset from an unknown start
# Each reset is applied alone for the interface's minimum, with the other
# resets released, the clocks running and every input at 0. The top's netlist
# holds the slice's netlist, its RTL the slice's RTL.
RESETS_lc_slice := rst_n
RESETS_lc_top := rst_core_n rst_reg_n rst_bus_n
RESET_RTL_lc_slice := $(SLICE_SOURCES) $(SRAM_MODELS)
RESET_RTL_lc_top := $(TOP_SOURCES) $(SRAM_MODELS)
RESET_NETLIST_lc_slice ?= $(BUILD)/lc_slice/synth/lc_slice.v
RESET_NETLIST_lc_top ?= $(BUILD)/lc_top/synth/lc_top.v $(RESET_NETLIST_lc_slice)
RESET_SYNTH_lc_slice := $(CELL_MODELS) $(SRAM_MODELS) $(RESET_NETLIST_lc_slice)
RESET_SYNTH_lc_top := $(CELL_MODELS) $(SRAM_MODELS) $(RESET_NETLIST_lc_top)
RESET_DEPENDS ?= synth-lc_slice synth-lc_top

# reset_check(level, view, sources)
# A run passes on its exit status and its own pass line together.
define reset_check
mkdir -p $(CHECKS_BUILD)/reset && status=0 && \
for reset in $(RESETS_$(1)); do \
  log=$(CHECKS_BUILD)/reset/$(1)_$(2)_$$reset.log; \
  if $(call check_sim,$(1)_reset_tb,tests/reset/$(1)_reset_tb.sv $(3),+reset=$$reset,$$log) \
     && grep -q "^RESET PASS" $$log; then \
    echo "$(2): $$(grep -h '^RESET PASS' $$log)"; \
  else \
    echo "$(2): $$(grep -h '^RESET\|ERROR' $$log | head -n 8)"; \
    echo "FAIL reset $(1) $$reset in the $(2) view, see $$log"; status=1; \
  fi; \
done; \
exit $$status
endef

check-reset: check-reset-rtl check-reset-synth

check-reset-rtl:
	@TIMEFORMAT="reset checks of the RTL: %R s"; slice=0; top=0; \
	time { ( $(call reset_check,lc_slice,rtl,$(RESET_RTL_lc_slice)) ) || slice=1; \
	       ( $(call reset_check,lc_top,rtl,$(RESET_RTL_lc_top)) ) || top=1; }; \
	[ $$slice = 0 ] && [ $$top = 0 ]

check-reset-synth: $(CELL_MODELS) $(RESET_DEPENDS)
	@TIMEFORMAT="reset checks of the synthesized netlists: %R s"; slice=0; top=0; \
	time { ( $(call reset_check,lc_slice,synth,$(RESET_SYNTH_lc_slice)) ) || slice=1; \
	       ( $(call reset_check,lc_top,synth,$(RESET_SYNTH_lc_top)) ) || top=1; }; \
	[ $$slice = 0 ] && [ $$top = 0 ]

# SLVT share of each level, placed unless told otherwise
VT_DEF_lc_slice ?= $(BUILD)/lc_slice/pnr/10_detail_place.def
VT_DEF_lc_top ?= $(BUILD)/lc_top/pnr/10_detail_place.def
VT_DEPENDS ?= place-lc_slice place-lc_top

check-vt-share: tech $(VT_DEPENDS)
	@slice=0; top=0; \
	printf 'lc_slice, $(notdir $(VT_DEF_lc_slice)): '; python3 scripts/check_vt_share.py $(TECH_DIR)/tech.json $(VT_DEF_lc_slice) || slice=1; \
	printf 'lc_top, $(notdir $(VT_DEF_lc_top)): '; python3 scripts/check_vt_share.py $(TECH_DIR)/tech.json $(VT_DEF_lc_top) || top=1; \
	[ $$slice = 0 ] && [ $$top = 0 ]

# Each check on its bad case
# A test passes only when the check fails and names the fault.
CASES_BUILD := $(CHECKS_BUILD)/cases

# expect_failure(name, command)
define expect_failure
mkdir -p $(CASES_BUILD) && \
if ( $(2) ) > $(CASES_BUILD)/$(1).log 2>&1; then \
  echo "FAIL test $(1): the check passed its bad case"; exit 1; \
fi
endef

# expect_line(name, expected line)
define expect_line
if grep -q "$(2)" $(CASES_BUILD)/$(1).log; then \
  echo "PASS test $(1): $$(grep -m 1 "$(2)" $(CASES_BUILD)/$(1).log)"; \
else \
  cat $(CASES_BUILD)/$(1).log; echo "FAIL test $(1): no line matches '$(2)'"; exit 1; \
fi
endef

test-checks: $(CELL_MODELS) tech
	@$(call expect_failure,scan_bad_slice,$(call scan_check,lc_slice,tests/cases/scan_bad_slice.v,,$(CASES_BUILD)/scan_bad_slice))
	@$(call expect_line,scan_bad_slice,^FAIL chain 0: first known bit after 2 shifts)
	@$(call expect_line,scan_bad_slice,^FAIL chain 1: the chain runs through NAND2)
	@$(call expect_failure,reset_bad_slice,$(call reset_check,lc_slice,case,tests/cases/reset_bad_slice.v))
	@$(call expect_line,reset_bad_slice,ps fw_busy is x)
	@$(call expect_failure,vt_share_bad,python3 scripts/check_vt_share.py $(TECH_DIR)/tech.json tests/cases/vt_share_bad.def)
	@$(call expect_line,vt_share_bad,^FAIL SLVT 3 of 10 cells)
	@$(call expect_failure,spare_report_bad,python3 scripts/spare_report.py tests/cases/spare_report_bad/plan.tsv \
		--def tests/cases/spare_report_bad/layout.def)
	@$(call expect_line,spare_report_bad,^FAIL spares of case_level: register far_reg lies 29.21 um from the nearest or2)
	@$(call expect_line,spare_report_bad,^FAIL spares of case_level: reserve group counter has 0 or2 within reach)
	@$(call expect_line,spare_report_bad,^FAIL spares of case_level: revision twin of bit 0 does not abut its tie cell)
	@$(call expect_line,spare_report_bad,^FAIL spares of case_level: spare_c01_tiehi is missing from the layout)
	@$(call expect_line,spare_report_bad,^FAIL spares of case_level: spare_c01_or2 was resized)
	@$(call expect_line,spare_report_bad,^FAIL spares of case_level: 1 spare or kept cells moved)
	@$(call expect_line,spare_report_bad,^FAIL spares of case_level: net revision_net changed its pins)
	@$(call expect_failure,spare_report_unknown,python3 scripts/spare_report.py tests/cases/spare_report_bad/unknown.tsv)
	@$(call expect_line,spare_report_unknown,^FAIL spares: tests/cases/spare_report_bad/unknown.tsv line 8: unknown record)
