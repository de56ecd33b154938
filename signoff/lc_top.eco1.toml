include = ["signoff/lc_top.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
name = "lc_top-eco1"
design = "$eco_build/lc_top.json"

# ECO count_clear on the routed top of release 1.2. The slice is release
# 1.2's, from the base build; the changed top is in the ECO's build folder.
[vars]
build = "build"
eco_build = "build/eco/count_clear"

[files]
synth = "$eco_build/lc_top/synth/lc_top.v"
def = "$eco_build/lc_top/final/lc_top.def"
gds = "$eco_build/lc_top/final/lc_top.gds"

[frozen]
start = "$build/lc_top/final/lc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional change of the top's register counts and identifier, patched into the routed layout of release 1.2 with every start cell in place"

# Figures of the change note, with its allowance
[[goal]]
figure = "cells_moved"
max = 0
