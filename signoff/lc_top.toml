include = ["signoff/lc_top.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
design = "design.json"

# The build folder; another is given with -D build=FOLDER
[vars]
build = "build"
grade = ""
slice_build = "$build"
slice_run = "$build/signoff/lc_slice"

[files]
synth = "$build/lc_top/synth/lc_top.v"
def = "$build/lc_top/final/lc_top.def"
gds = "$build/lc_top/final/lc_top.gds"

# Writes into the target memory while the core is held in reset, which the
# bench's stale_memory run must catch (tests/cases/stale_memory_faults)

[[fault]]
name = "write_enable_in_reset"
build = "patch -s -p0 < tests/cases/stale_memory_faults/write_enable_in_reset.patch"
fails = "bench:run/test=stale_memory,fill_256x32=0f0f0f0f,fill_256x128=10000c00f4001800ec00f400e800f000,fill_edge=5"

[[fault]]
name = "other_pair_in_reset"
build = "patch -s -p0 < tests/cases/stale_memory_faults/other_pair_in_reset.patch"
fails = "bench:run/test=stale_memory,fill_256x32=0f0f0f0f,fill_256x128=10000c00f4001800ec00f400e800f000,fill_edge=5"
