# Levanter-LC

Levanter-LC is the correlated noise and interference combiner of a MIMO
channel emulator, built in ASAP7 at 1.0625 GHz. Four hardened slices
(`lc_slice`) each take one complex link sum per cycle, multiply one row of a
4x4 Cholesky factor by a complex Gaussian vector and add the result to the
sample, eight cycles after it arrives. The top (`lc_top`) holds the target
covariances, a covariance estimator, a Cholesky refit engine, the host
register port and two register stages of a neighbour's 528-bit bus.

![lc_top after placement](doc/images/lc_top_placed.png)

The top after detailed placement (run r03): four slices in a 2x2 array, the
two target SRAMs in the west column, top logic in the column and channels.

## Status

The design is **not signed off**. Both levels are synthesized, placed and
timed at SS with ideal clocks; clock trees, routing, GDS and the full sign-off
run are the next work. The table gives the targets of the specification
against what was measured, from the runs in `runs/` at commit 217bfaf.

| target | limit | lc_slice | lc_top | source |
|---|---|---|---|---|
| core clock at SS, setup after placement | 941.176 ps, aim within 5% | +56.7 ps | +9.6 ps | runs r03 and r04, ideal clocks |
| hold after placement at SS | 0 ps | +10.7 ps | +19.6 ps | runs r03 and r04 |
| throughput | 1000 samples per 1000 cycles | 1000 | 1000 | testbench workload |
| latency, link sum to impaired sample | at most 8 cycles | 8 | 8 | testbench workload |
| slice utilization at the floorplan | 54% | 53.7% | | floorplan check |
| top aspect ratio | at most 1.15 | | 1.015 (195.7 x 198.7 um) | floorplan check |
| channels between slices | at most 12 um | | 11.66 and 11.34 um | floorplan check |
| SLVT share of cells | at most 28% | 7.2% | 6.6% | placed layouts, own check |
| cells at first synthesis | about 26,000 and 13,000 | 12,169 | 20,159 | run r01 |
| static IR drop | 0.5% and 1.5% | not run | not run | |
| routing layers | M1-M5, M1-M7 | not routed | not routed | |
| sign-off | SIGNOFF PASS | lock, design, bench, mutants, early pass | lock, design, bench, mutants, early pass | `signoff run` |

Open items are listed in `signoff/pending`. The locked planned sizes there
are twice the requirements' estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog of the slice, the top and their common wrappers |
| `sim/` | plain-write simulation models of the two SRAMs |
| `model/` | bit-exact Python reference model and the inverse-CDF table generator |
| `tb/` | self-checking testbench of `lc_top` |
| `tests/` | model tests, unit benches, test inputs (`cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | technology set-up and the layout stages |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The project needs the ASAP7 platform of the installed flow scripts
(`$FLOW_HOME/platforms/asap7`), the sign-off command `signoff`, Verilator,
OpenROAD, Python 3 with NumPy and pytest, and the four tools that
`tools/README.rst` lists with their versions.

The test command, which CI runs on every landing, is

    make ci

It runs the model tests, the unit benches of the generator and the refit
core, the sign-off command's lock, design, bench and mutant checks at both
levels, the scan shift and four-state reset checks,
both levels through placement, the equivalence of the placed slice with its
RTL, the early sign-off of both placed levels and the floorplan check.

`make place-lc_slice views-lc_slice place-lc_top` rebuilds both placed levels
from the RTL, and `make images` redraws the pictures. `build/` may be a link
to a cache folder; every result in it is rebuilt from committed files.
