# The top of the spare-cell base: release 1.3's RTL and bench at 1.0625 GHz
# with spare cells and the identifier's revision bits on tie cells, built
# with make VARIANT=sp in its own folder, holding the base's slice
include = ["signoff/lc_top.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
name = "lc_top-sp"
design = "$build/src/lc_top.json"

# The variant's build folder; another is given with -D build=FOLDER. The
# slice is the base's, of the same folder.
[vars]
build = "build/sp"
grade = ""
slice_build = "$build"
slice_run = "$build/signoff/lc_slice"

[files]
synth = "$build/lc_top/synth/lc_top.v"
def = "$build/lc_top/final/lc_top.def"
gds = "$build/lc_top/final/lc_top.gds"

# Writes into the target memory while the core is held in reset, planted in
# the variant's sources, which the bench's stale_memory run must catch
# (tests/cases/stale_memory_faults)

[[fault]]
name = "write_enable_in_reset"
build = "patch -s -p0 -d build/sp/src < tests/cases/stale_memory_faults/write_enable_in_reset.patch"
fails = "bench:run/test=stale_memory,fill_256x32=0f0f0f0f,fill_256x128=10000c00f4001800ec00f400e800f000,fill_edge=5"

[[fault]]
name = "other_pair_in_reset"
build = "patch -s -p0 -d build/sp/src < tests/cases/stale_memory_faults/other_pair_in_reset.patch"
fails = "bench:run/test=stale_memory,fill_256x32=0f0f0f0f,fill_256x128=10000c00f4001800ec00f400e800f000,fill_edge=5"
