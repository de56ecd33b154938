# Levanter-LC

Levanter-LC is the correlated noise and interference combiner of a MIMO
channel emulator, built in ASAP7 at 1.0625 GHz. Four hardened slices
(`lc_slice`) each take one complex link sum per cycle, multiply one row of a
4x4 Cholesky factor by a complex Gaussian vector and add the result to the
sample, eight cycles after it arrives. The top (`lc_top`) holds the target
covariances, a covariance estimator, a Cholesky refit engine, the host
register port and two register stages of a neighbour's 528-bit bus.

![lc_top placed, labelled](doc/images/lc_top_labelled.png)

The placed top: four slices in a 2x2 array with 12 um channels between
them, the two target SRAMs at the west edge of the logic column, and the
bus's two register stages, the west one beside the north-west slice and the
east one in the strip at the die's east edge. `doc/images/` also holds
pictures of both levels after routing.

## Status

Release 1.1. Both levels are **signed off**: the release run (run r16) on a
clean clone of commit cf7ba71 with an empty build folder ended SIGNOFF PASS
for `lc_slice` and `lc_top` with the locked limits, in `make signoff` and
with `--release`, every own check passed, and `signoff/pending` is empty.
`make handoff` builds every view and `make check-handoff` passes every check,
the slice's timing views included. The release run repeats the layouts and
figures of the closing run at commit 6c1ad81 (run r15, 24 minutes on 8
router threads). Release 1.1 differs from 1.0 (run r13) in the slice's
views, now timed from sign-off's extraction, in the slice's budget for the
scan enable (2% to 70% of the period), and in a baseline that `make handoff`
builds without outside files (`doc/releases.rst`). The RTL is frozen at
commit 65223b1. Later commits change documents only. Figures that rest on
the SRAMs' typical-only views are estimates.

| target | limit | lc_slice | lc_top | run |
|---|---|---|---|---|
| core clock, setup at SS, func | 941.176 ps, slack >= 0 | +48.0 ps | +70.9 ps | r15, r16, sign-off, extracted, 5% derates |
| hold at FF, func | slack >= 0 | +12.4 ps | +10.7 ps | r15, sign-off |
| scan shift at 100 MHz, setup at SS | slack >= 0 | +4,435 ps | +680 ps | r15, sign-off |
| flat timing across both levels | slack >= 0 | | setup +51.9 ps (SS), hold +10.7 ps (FF) | r15, own check |
| throughput | 1000 samples per 1000 cycles | 1000 | 1000 | r15, testbench workload |
| latency, link sum to impaired sample | at most 8 cycles | 8 | 8 | r15, testbench workload |
| cells, synthesized | planned 12,200 and 20,200 (first estimated 26,000 and 13,000) | 12,194 | 20,128 of its own; 68,904 in all | r15, sign-off size |
| cells, placed | about 117,000 in all (first estimate) | 13,740 | 33,391 of its own; 88,351 in all | r15 |
| SRAMs | 14 | 3 (256x32) | 2 (256x128); 14 in all | r15 |
| die area | 5,641 and 40,520 um2 | 5,640.7 um2 (67.392 x 83.700 um) | 40,519.8 um2 (203.904 x 198.720 um) | r15, sign-off goals |
| floorplan | near-square, 2x2, 54% at start, channels at most 12 um | 53.7% at the floorplan | aspect 1.026; channels 11.66 and 11.34 um | r15, floorplan check |
| routing layers | M1-M5; M1-M7 with M8-M9 for power | M2-M5 | M2-M7, supply to M9 | r15, sign-off |
| static IR drop (estimate) | 2% per rail, shared 0.3% and 1.7% | 0.154% VDD, 0.157% VSS | 1.261% VDD, 1.153% VSS by sign-off; 0.612% and 0.668% by `make ir-spread` | r15 (grid of run r11) |
| SLVT share of placed cells | at most 28% | 12.1% | 3.8% | r15, own check |
| DRC and LVS | no error beyond a stock block's | pass | pass | r15, sign-off (DRC on sampled windows, see below) |
| global route against signed-off slack | mean 15 ps, 95th percentile 35 ps | 2.0 and 4.0 ps | 10.1 and 15.2 ps | r15, own check, 1,000 worst clk_core endpoints |
| stage margins | each stage's written margin | all met | all met | r15, own check |
| line and branch coverage | at least 90% | 99.1% and 98.5% | 99.6% and 99.2% | r15, sign-off |
| mutants caught, all and control | 85% and 70% | 93.3% and 85% | 100% and 95% | r15, sign-off |
| power on the workload at TT (estimate) | | 20.0 mW | 111.2 mW, slices included | r15, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | r15; r16 with `--release` |

Closed: both levels signed off from a clean build with the flow as
delivered; the hand-off views of both levels, each passing its check, with
the slice's Liberty timed from sign-off's extraction (runs r14 and r15); the
top's drop under sign-off's model of a hardened slice, met by pairing the M6
and M8 straps on the slice rows' pin middles and doubling the M7 and M9
straps (run r11, from 2.84% to 1.26%); the stage margins at every stage of
both levels; the scripted ECO stage, shown repairing a slice that misses
hold and signed off against its frozen start (run r10); the layer RC fitted
to extraction (run r08); coverage and mutants in CI.

Open and known weaknesses:

- The layer RC in use was fitted in run r08, before the top's M6 and M8
  strap pairs. Against the release layouts its overall error equals a new
  fit's (22.2% in capacitance), but its M6 capacitance is 32% above a new
  fit's, and nets that run mostly on M6 read 40.6% of error against 20.2%
  (run r15). It was not fitted again.
- The top's global route now reads setup 10 ps more pessimistic than
  sign-off on average (10.1 ps mean absolute difference, 15.2 ps at the 95th
  percentile, against 4.0 and 10.5 ps in release 1.0); both are inside the
  limits of 15 and 35 ps (run r15).
- The slice's views are timed from `signoff run --only parasitics`, which
  reads the layout that `signoff/lc_slice.toml` names under `build/`. The
  top can therefore be built only in the default build folder; the ECO
  demonstration, which builds a slice alone elsewhere, makes no views.
- DRC runs on a sample of 10 um windows at each level (36 of the slice's 63,
  84 of the top's 420); four further draws with `--seed` at each level are
  listed in run r16. Windows that no draw took are not checked.
- The SRAMs have typical-only timing views and no layout, so SRAM paths,
  SRAM power and the drop are estimates, and their layout must come from
  elsewhere before a chip-level DRC or LVS.
- Mutants that survive, each in logic that no port of `lc_top` shows: the
  tap data held while `tap_valid` is low (slice mutants 10, 91 and 93; the
  estimator samples the tap only when it is valid), a Booth sign bit of the
  imaginary part of column 3 (mutant 27; the diagonal of every factor is
  real, so that coefficient is always zero), bit 6 of the tap's frame counter
  (mutant 95; with that bit inverted at every count, the count after k frames
  differs from k only in bit 6 and only for odd k, so the frames whose low
  bits are zero, the tapped ones, stay the same at every decimation), and the
  estimator's `!abort` on `difference_valid` (top control mutant 91; an
  aborted compare leaves the COMPARE state, and the pass flag is set afresh
  at the next compare start).
- The four-state reset check shows `imp*_valid`, `reg_ack`, `reg_err` and
  `nbr_out` known after each reset; the data outputs are not checked.
- Fast-corner hold is thin: +12.4 ps in the slice alone, +10.7 ps at the top
  and in flat timing.
- The bus budgets of two abutted blocks (450 ps outside delay each way) are
  not a split of one period: the chip must time the abutted `nbr_out` to
  `nbr_in` path with both blocks' views (see the integration notes).
- Scan covers shift only: no capture mode and no test patterns.
- A gate-level run that loads chosen wrong SRAM contents after reset is not
  run (design review, R6).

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
OpenROAD and OpenSTA, KLayout with its Python module, ImageMagick, Python 3
with NumPy and pytest, and the four tools that `tools/README.rst` lists with
their versions and the steps they run.

The test command, which CI runs on every landing, is

    make ci

It runs the model tests, the unit benches of the generator and the refit
core, the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the scan shift and four-state reset checks and their bad
cases, the bad cases of the timing, layer RC and hand-off checks, both levels through
placement, the equivalence of the placed slice with its RTL, the early
sign-off of both placed levels and the floorplan check.

    make signoff

rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level (`build/signoff/lc_slice`, then `build/signoff/lc_top`), and then the
project's own checks on the final layouts: scan shift, four-state reset,
SLVT share, floorplan, flat timing, clock arrivals, the top's spread drop,
slack correlation and stage margins. It fails at the end if any step failed. `make images`
redraws the pictures, and `make fit-layer-rc` fits the layer RC again from
the routed layouts. `build/` may be a link to a cache folder; every result in
it is rebuilt from committed files.

    make handoff
    make check-handoff

build the hand-off views of both levels, the flow's baseline and a manifest
in `build/handoff` after `make signoff`, and hold each view to what sign-off
judged (`doc/integration.rst` lists them, `doc/flow.rst` describes the
flow). `make eco-demo` shows the ECO stage on a slice built without hold
repair (run r10), and `make ir-split` splits the top's drop into its parts
(run r11).
