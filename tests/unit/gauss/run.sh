#!/bin/bash
# Generator unit test: RTL against the model's expected stream
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/gauss}/unit_gauss
mkdir -p "$build"

rtl=(
    "$root/rtl/slice/lc_gauss.v"
    "$root/rtl/slice/lc_taus88.v"
    "$root/rtl/slice/lc_icdf.v"
    "$root/rtl/slice/lc_icdf_table.v"
)

# Lint, with truncated arithmetic results allowed
verilator --lint-only --quiet -Wall -Wno-UNUSEDSIGNAL --top-module lc_gauss "${rtl[@]}"

# Expected stream
python3 "$here/vectors.py" "$build/vectors.txt"

# Build and run
verilator --cc --exe --build -j 2 --x-assign unique --x-initial unique \
    --top-module gauss_bench -Mdir "$build/obj" -o bench \
    "$here/gauss_bench.v" "${rtl[@]}" "$here/bench.cpp" > "$build/build.log"
"$build/obj/bench" "$build/vectors.txt" +verilator+rand+reset+2 +verilator+seed+7
