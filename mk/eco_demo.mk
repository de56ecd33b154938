# ECO demonstration
# The slice is built once more with hold repair taken out of the clock-tree
# and route stages, so that its routed layout misses hold, and the ECO stage
# repairs it. Sign-off then judges the result against the layout before the
# ECO (signoff/lc_slice.eco.toml, section frozen).
ECO_DEMO := $(BUILD)/eco-demo

.PHONY: eco-demo
eco-demo:
	rm -rf $(ECO_DEMO)/flow
	mkdir -p $(ECO_DEMO)
	cp -r flow $(ECO_DEMO)/flow
	grep -q '^  repair_timing -hold' $(ECO_DEMO)/flow/clock_repair.tcl
	grep -q '^repair_timing -hold' $(ECO_DEMO)/flow/route_repair.tcl
	grep -q '^repair_timing -hold' $(ECO_DEMO)/flow/repair.tcl
	sed -i '/^  repair_timing -hold/d' $(ECO_DEMO)/flow/clock_repair.tcl
	sed -i '/^repair_timing -hold/d' $(ECO_DEMO)/flow/route_repair.tcl
	sed -i '/^repair_timing -hold/d' $(ECO_DEMO)/flow/repair.tcl
	$(MAKE) route-lc_slice views-lc_slice BUILD=$(ECO_DEMO) FLOW_DIR=$(ECO_DEMO)/flow PNR_THREADS=$(PNR_THREADS)
	signoff run signoff/lc_slice.eco.toml -D eco_build=$(ECO_DEMO) --out $(BUILD)/signoff/lc_slice-eco

# The top is built the same way in a folder of its own, around the released
# slice of this build folder. Placement keeps its hold repair, because without
# the other two the filled top already misses hold at FF at several hundred
# endpoints. The slice's views, GDS and sign-off record are named on make's
# command line, and -o holds them and the copied top netlist, so that no rule
# of the slice and no synthesis can run.
ECO_DEMO_TOP := $(BUILD)/eco-demo-top
ECO_DEMO_TOP_NETLIST := $(ECO_DEMO_TOP)/lc_top/synth/lc_top.v
RELEASED_SLICE_VIEWS := $(BUILD)/lc_slice/pnr/views
RELEASED_SLICE_FILES := $(RELEASED_SLICE_VIEWS)/lc_slice.lef \
	$(foreach corner,$(VIEW_CORNERS),$(RELEASED_SLICE_VIEWS)/lc_slice_$(corner).lib)
ECO_DEMO_TOP_VARS := BUILD=$(ECO_DEMO_TOP) FLOW_DIR=$(ECO_DEMO_TOP)/flow PNR_THREADS=$(PNR_THREADS) \
	SLICE_VIEWS=$(RELEASED_SLICE_VIEWS) SLICE_VIEW_DB=$(BUILD)/lc_slice/final/lc_slice.odb \
	SLICE_PARASITICS=$(RELEASED_SLICE_VIEWS)/signoff \
	SLICE_PARASITICS_INPUTS='$(BUILD)/lc_slice/final/lc_slice.def $(BUILD)/lc_slice/final/lc_slice.gds' \
	SLICE_GDS=$(BUILD)/lc_slice/final/lc_slice.gds \
	-o $(ECO_DEMO_TOP_NETLIST) $(addprefix -o ,$(RELEASED_SLICE_FILES))

.PHONY: eco-demo-top eco-demo-top-layout
eco-demo-top-layout:
	@for file in $(RELEASED_SLICE_FILES) $(BUILD)/lc_slice/final/lc_slice.gds $(BUILD)/signoff/lc_slice/report.json \
	    $(BUILD)/lc_top/synth/lc_top.v; do \
	  [ -s $$file ] || { echo "FAIL $$file is missing: the released slice and top netlist come from $(BUILD)"; exit 1; }; \
	done
	rm -rf $(ECO_DEMO_TOP)/flow
	mkdir -p $(ECO_DEMO_TOP)/lc_top/synth
	cp -r flow $(ECO_DEMO_TOP)/flow
	grep -q '^  repair_timing -hold' $(ECO_DEMO_TOP)/flow/clock_repair.tcl
	grep -q '^repair_timing -hold' $(ECO_DEMO_TOP)/flow/route_repair.tcl
	sed -i '/^  repair_timing -hold/d' $(ECO_DEMO_TOP)/flow/clock_repair.tcl
	sed -i '/^repair_timing -hold/d' $(ECO_DEMO_TOP)/flow/route_repair.tcl
	cmp -s $(BUILD)/lc_top/synth/lc_top.v $(ECO_DEMO_TOP_NETLIST) || cp $(BUILD)/lc_top/synth/lc_top.v $(ECO_DEMO_TOP_NETLIST)
	$(MAKE) route-lc_top $(ECO_DEMO_TOP_VARS)

ECO_DEMO_TOP_SIGNOFF ?= $(BUILD)/signoff/lc_top-eco

eco-demo-top: eco-demo-top-layout
	signoff run signoff/lc_top.eco.toml $(SIGNOFF_VARS) -D eco_build=$(ECO_DEMO_TOP) --out $(ECO_DEMO_TOP_SIGNOFF)
