include = ["signoff/lc_top.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
design = "design.json"
name = "lc_top-eco"

# The slice is the released one of the build folder (build); the top that the
# ECO stage repaired is in its own folder (eco_build). Either is given with -D.
[vars]
build = "build"
grade = ""
slice_build = "$build"
slice_run = "$build/signoff/lc_slice"
eco_build = "build/eco-demo-top"

[files]
synth = "$eco_build/lc_top/synth/lc_top.v"
def = "$eco_build/lc_top/final/lc_top.def"
gds = "$eco_build/lc_top/final/lc_top.gds"

[frozen]
start = "$eco_build/lc_top/pnr/16_fill.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO stage repairs the filled layout by sizing and buffers only, and keeps the port buffers and the clock tree"

# The ECO removes no cell
[[goal]]
figure = "cells_removed"
max = 0
