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
