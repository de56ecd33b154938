# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS := 4
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 3600

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# Synthesis of one level
# synth_level(design, out dir, constraints, sources, options)
define synth_level
mkdir -p $(2) && rm -rf $(2)/$(1).v $(2)/stages && \
printf '%s\n' $(abspath $(4)) > $(2)/sources.txt && \
$(SYNTH) --run-record $(2)/run.json tools/synth.tcl -design $(1) -out $(2) -sdc $(3) \
	-tech $(TECH_TCL) -sources $(2)/sources.txt -threads $(SYNTH_THREADS) $(5) \
	> $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
endef

# Equivalence of a netlist with the RTL
# equiv_level(design, netlist, stages, work dir, sources, clocks, parameters,
#             black boxes, resets)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one below. Scan outputs are tied low
# in the RTL and stitched in the layout, so both sides leave them out, and
# scan_en is held low. Where the reference holds an x, as the findings of the
# reference tell, the netlist may take any value there. With resets named, the
# comparison starts from all of them asserted together.
define equiv_level
work=$$(realpath -m $(4)) && rm -rf $$work && mkdir -p $$work/in && \
libs="$$(cat $(TECH_DIR)/libs_slow.txt $(TECH_DIR)/macro_libs.txt)" && \
$(SYNTH) ref --top $(1) $$(printf -- '--lib %s ' $$libs) $(foreach p,$(7),-G $(p)) $(foreach b,$(8),--blackbox $(b)) \
	--remove-port scan_out --findings $$work/in/ref.findings -o $$work/in/ref.v \
	$(abspath $(5)) > $$work/ref.log 2>&1 && \
golden_x=free && \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then golden_x=dont_care; fi && \
perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/\boutput(\s+\[[^\]]*\])?\s+scan_out;/wire$$1 scan_out;/' \
	$(2) > $$work/in/$(1).v && \
cp -r $(3) $$work/in/stages && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$$(printf "'%s', " $$libs | sed 's/, $$//')]"; \
  $(if $(9),echo "mode: reset"; \
  echo "reset: {$$(printf '%s, ' $(9) | sed 's/=/: /g; s/, $$//')}"; \
  echo "reset_cycles: 8";,echo "mode: replace";) \
  echo "golden_x: $$golden_x"; \
  echo "coarse_cells: true"; \
  echo "clock: [$$(printf "'%s', " $(6) | sed 's/, $$//')]"; \
  $(if $(word 2,$(6)),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml && \
( cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 ) || { tail -n 3 $$work/eqcheck.out; exit 1; } && \
tail -n 1 $$work/eqcheck.log
endef

# Options of the router's own, kept out of the layout scripts
LAYOUT_HOOKS := tools/layout_hooks.tcl
