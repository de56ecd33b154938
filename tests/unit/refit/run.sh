#!/bin/sh
# Runs every refit target case through lc_cholesky and compares it with the model
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/refit}/unit
mkdir -p "$build"

python3 "$root/model/refit.py" "$root/tests/cases/refit_targets.txt" "$build/expected.txt"

verilator --cc --exe --build -j 2 -Wall -O2 \
    --top-module lc_cholesky -Mdir "$build/obj" -o harness \
    "$root"/rtl/top/lc_cholesky*.v "$here/harness.cpp" > "$build/build.log"

"$build/obj/harness" "$build/expected.txt"
