# ECO count_saturate on the routed top of the spare-cell base: the change is
# made in the base's spare cells and wiring on M1 to M4, with every cell and
# every higher layer of the base in place. The slice is the base's.
include = ["signoff/lc_top.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
name = "lc_top-eco2"
design = "$eco_build/lc_top.json"

[vars]
build = "build/sp"
grade = ""
slice_build = "$build"
slice_run = "$build/signoff/lc_slice"
eco_build = "build/sp/eco/count_saturate"

[files]
synth = "$eco_build/lc_top/synth/lc_top.v"
def = "$eco_build/lc_top/final/lc_top.def"
gds = "$eco_build/lc_top/final/lc_top.gds"

[frozen]
start = "$build/lc_top/final/lc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change of the top's counts and identifier, made in the base's spare cells and tie cells and wired on M1 to M4"

# Figures of the change note (eco/count_saturate/README.rst)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Planted faults of the outcome counts and the identifier, caught by the
# bench's count_clear run (tests/cases/count_saturate_faults)

[[fault]]
name = "est_in_wraps"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_in_wraps.patch"
fails = "bench"

[[fault]]
name = "est_out_wraps"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_out_wraps.patch"
fails = "bench"

[[fault]]
name = "est_unobserved_wraps"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_unobserved_wraps.patch"
fails = "bench"

[[fault]]
name = "est_in_clear_held_at_ones"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_in_clear_held_at_ones.patch"
fails = "bench"

[[fault]]
name = "est_out_clear_held_at_ones"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_out_clear_held_at_ones.patch"
fails = "bench"

[[fault]]
name = "est_unobserved_clear_held_at_ones"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_unobserved_clear_held_at_ones.patch"
fails = "bench"

[[fault]]
name = "est_in_lost_at_ones"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_in_lost_at_ones.patch"
fails = "bench"

[[fault]]
name = "est_out_lost_at_ones"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_out_lost_at_ones.patch"
fails = "bench"

[[fault]]
name = "est_unobserved_lost_at_ones"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/est_unobserved_lost_at_ones.patch"
fails = "bench"

[[fault]]
name = "identifier_revision_2"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/identifier_revision_2.patch"
fails = "bench"

# Planted faults of the reject count, caught by the refit engine's unit bench
[[fault]]
name = "rej_wraps"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/rej_wraps.patch"
command = "SRC_DIR=build/sp/eco/count_saturate/src bash tests/unit/refit_rejects/run.sh"
says = "FAIL refit_rejects:"

[[fault]]
name = "rej_clear_loses_to_saturation"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/rej_clear_loses_to_saturation.patch"
command = "SRC_DIR=build/sp/eco/count_saturate/src bash tests/unit/refit_rejects/run.sh"
says = "FAIL refit_rejects:"

[[fault]]
name = "rej_event_lost_at_clear"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/rej_event_lost_at_clear.patch"
command = "SRC_DIR=build/sp/eco/count_saturate/src bash tests/unit/refit_rejects/run.sh"
says = "FAIL refit_rejects:"

[[fault]]
name = "rej_reset_counts_event"
build = "patch -p0 -d build/sp/eco/count_saturate/src < tests/cases/count_saturate_faults/rej_reset_counts_event.patch"
command = "SRC_DIR=build/sp/eco/count_saturate/src bash tests/unit/refit_rejects/run.sh"
says = "FAIL refit_rejects:"
