#!/bin/bash
# Reject count unit test on the count_saturate sources
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/refit_rejects}/unit_refit_rejects
mkdir -p "$build"

# Sources: a given folder holding rtl/, or a patched copy of our own
if [ -n "${SRC_DIR:-}" ]; then
    source_dir=$(cd "$SRC_DIR" && pwd)
else
    source_dir=$build/src
    rm -rf "$source_dir"
    mkdir -p "$source_dir"
    cp -r "$root/rtl" "$source_dir/"
    for change in eco/count_clear variants/sp eco/count_saturate; do
        patch -p0 --quiet --forward -d "$source_dir" < "$root/$change/rtl.patch"
    done
fi

rtl=(
    "$source_dir/rtl/top/lc_refit.v"
    "$source_dir"/rtl/top/lc_cholesky*.v
)
for file in "${rtl[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL refit_rejects: missing $file"
        exit 1
    fi
done

# Lint; the solver's busy output is left open on purpose
verilator --lint-only --quiet -Wall -Wno-PINCONNECTEMPTY --top-module lc_refit "${rtl[@]}"

# Build and run
rm -rf "$build/obj"
verilator --binary -j 2 --top-module refit_rejects_bench -Mdir "$build/obj" -o bench \
    "$here/refit_rejects_bench.sv" "${rtl[@]}" > "$build/build.log"
"$build/obj/bench"
