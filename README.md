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

Release 1.3. It is the slice of release 1.2 with a changed top: a host
write clears the estimator's and the refit engine's counts, and `ID` reads
0x4C430002 (`doc/interface.rst`, count registers). The change was patched
into release 1.2's routed and filled top by the count_clear ECO
(`eco/count_clear`), with the placement frozen: 250 cells added, 151
removed, 593 nets routed again, no cell moved, and no port, flop, SRAM,
constraint or clock changed. All three configurations are **signed off**:
the release run (run r19) on a clean clone of commit 8c281c7 with an empty
build folder and an empty home folder rebuilt release 1.2 byte for byte as
a rebuild of its commit 2a3a4e8, ended SIGNOFF PASS for `lc_slice`,
`lc_top` (release 1.2's top) and `lc_top-eco1` (release 1.3's top) with the
locked limits, also with `--release`, and passed every own check, both
hand-off checks and both ECO demonstrations; `signoff/pending` is empty.
Sign-off's fault check then found two mutants of the change that the bench
missed; commit 59be364 adds the 14 mutants as faults with a bench that
catches all of them, and its release chain passed again on a clean clone
(run r19b). `rtl/` and `constraints/` are release 1.2's (RTL frozen at
65223b1); release 1.3's RTL is `rtl/` with `eco/count_clear/rtl.patch`.
Figures that rest on the SRAMs' typical-only views are estimates. The
figures below are run r19's; where the two tops differ, the table gives
1.3's and names 1.2's.

| target | limit | lc_slice | lc_top (release 1.3) | run |
|---|---|---|---|---|
| core clock, setup at SS, func | 941.176 ps, slack >= 0 | +30.6 ps | +30.0 ps (1.2: +30.0) | r19, sign-off, extracted, 5% derates |
| hold at FF, func | slack >= 0 | +8.5 ps | +8.5 ps (1.2: +8.5) | r19, sign-off |
| scan shift at 100 MHz, setup at SS | slack >= 0 | +4,405 ps | +643 ps | r19, sign-off |
| flat timing across both levels | slack >= 0 | | setup +30.0 ps (SS), hold +8.5 ps (FF), for both tops | r19, own check |
| throughput | 1000 samples per 1000 cycles | 1000 | 1000 | r19, testbench workload |
| latency, link sum to impaired sample | at most 8 cycles | 8 | 8 | r19, testbench workload |
| cells, synthesized | planned 12,200 and 20,200 (first estimated 26,000 and 13,000) | 12,161 | 20,118 of its own (1.2: 20,228); 68,739 in all | r19, sign-off size |
| cells, placed | about 117,000 in all (first estimate) | 13,351 | 31,330 of its own (1.2: 31,231); 84,734 in all | r19 |
| SRAMs | 14 | 3 (256x32) | 2 (256x128); 14 in all | r19 |
| die area | 5,641 and 40,520 um2 | 5,640.7 um2 (67.392 x 83.700 um) | 40,519.8 um2 (203.904 x 198.720 um) | r19, sign-off goals |
| floorplan | near-square, 2x2, 54% at start, channels at most 12 um | 53.7% at the floorplan | aspect 1.026; channels 11.66 and 11.34 um | r19, floorplan check |
| routing layers | M1-M5; M1-M7 with M8-M9 for power | M2-M5 | M2-M7, supply to M9 | r19, sign-off |
| static IR drop (estimate) | 2% per rail, shared 0.3% and 1.7% | 0.143% VDD, 0.151% VSS | 1.256% VDD, 1.153% VSS by sign-off; 0.591% and 0.743% by `make ir-spread` on 1.2's top | r19 (grid of run r11) |
| SLVT share of placed cells | at most 28% | 9.3% | 4.7% (1.2: 4.6%) | r19, own check |
| DRC and LVS | no error beyond a stock block's | pass | pass | r19, sign-off (DRC on sampled windows, see below) |
| functional ECO on the routed top | frozen ports, pins, pin order, outline, clock tree, placement; cells and nets within the change note's bounds | | 250 added (at most 300), 151 removed (175), 0 moved (0), 593 nets rerouted (700); frozen check passes with the 151 removed cells as its exceptions | r19, sign-off of `lc_top-eco1` |
| equivalence of the changed top | proved, no undecided point | | 702 outputs, 5,166 registers, 794 macro inputs proved against the new synthesis | r19, sign-off |
| layer RC against a fit of the release layouts | within 5% per fitted layer (own tolerance) | largest 1.4% (M4 capacitance), both levels fitted together | | r19, `make handoff` (release 1.2's layouts) |
| global route against signed-off slack | mean 15 ps, 95th percentile 35 ps | 1.9 and 4.1 ps | 3.1 and 8.6 ps on 1.2's top | r19, own check, 1,000 worst clk_core endpoints |
| stage margins | set from the run's own correlation, and met | derived and met | derived and met on 1.2's top | r19, `make margins-derived stage-margins` |
| line and branch coverage | at least 90% | 99.1% and 98.5% | 99.6% and 99.2% | r19, sign-off |
| mutants caught, all and control | 85% and 70% | 100% and 95% (93.3% and 85% at `--release`, top bench only) | 100% and 95%; 14 of 14 planted mutants of the change (commit 59be364) | r19, sign-off; r19b, faults |
| power on the workload at TT (estimate) | | 19.9 mW | 111.2 mW, slices included | r19, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (`lc_top-eco1`; 1.2's `lc_top` too) | r19, also with `--release`; r19b |

Closed: release 1.3's top signed off on release 1.2's routed layout with
its placement frozen, every planted mutant of the change caught, and its
hand-off shown equal to 1.2's where the change must leave it (runs r19 and
r19b); both levels of release 1.2 rebuilt byte for byte and signed off from
a clean build with the flow as delivered (run r19), also in another build
folder (run r18); the ECO stage's hold repair at the top, now in proportion
to the failing endpoints, shown on a top and a slice built without hold
repair and signed off against their frozen starts (run r19); wrong SRAM
contents at power-up (design review R6) in the bench and gate-level groups
of every sign-off (run r19); the layer
RC at a fixed point with the release layouts and every stage margin derived
from the release run's correlation and met at both levels (runs r17 and
r18); the hand-off views of both levels, each passing its check, with the
slice's Liberty timed from sign-off's extraction (runs r14, r15 and r18);
the top's drop under sign-off's model of a hardened slice, met by pairing
the M6 and M8 straps on the slice rows' pin middles and doubling the M7 and
M9 straps (run r11, from 2.84% to 1.26%); coverage and mutants in CI, for
the changed top too.

Open and known weaknesses:

- The functional ECO is shown on one change. Its cone comparison is
  exhaustive only for roots of at most 32 leaves and rests on 524,288
  random patterns for the others (sign-off's equivalence of the final
  netlist is a full proof); it copies each changed cone whole from the new
  synthesis, where sharing more of the start layout's gates would add
  fewer cells; and the router's fallback for a pin without access point
  has never been needed, so it is untried (run r19).
- The top's stand-alone SDCs of release 1.3 name other reference registers
  for `clk_core` and `clk_bus` than 1.2's (the registers nearest the mean
  clock arrival moved by fractions of a ps), and its port figures moved by
  up to 2.25 ps (`nbr_in` setup at SS) for a cause that was not traced
  (run r19).
- Flat timing, clock arrivals and the SLVT share of release 1.3's top were
  run by hand in the release clone; `make signoff` runs them, and the
  spread drop, global-route correlation and stage margins, on release 1.2's
  layouts only.
- In the ECO demonstrations sign-off reads less hold at FF than the stage's
  own timer (+3.3 against +5.6 ps at the top, +4.3 against +6.4 ps at the
  slice); both pass. The stage's 1 ps guard on hold comes from the top's
  demonstration alone.
- A count's wrap at its largest value in the cycle of a clear, and wrong
  SRAM contents shifted in through scan, are not run. The stale-memory run
  loads one chosen word into every address of each SRAM.
- Placement takes the clock tree's margins instead of margins from its own
  figures, which swung by tens of ps between rounds with the other margins
  and the slices' views (run r17). The hold floor of 10 ps at the clock
  tree and global route rests on the tails of one round of run r17.
- Where the router's congestion report lists a gcell over the capacity that
  it gives, which is the capacity after the layer adjustments, the flow goes
  on only if the router's trial route of a copy finds that the design routes
  clean. It did so twice for a single M2 edge of the slice in run r17; the
  release layouts did not need it.
- The top's port buffers are held from every repair after placement
  (`keep_port_buffers`), so the clock tree, route and ECO stages cannot
  resize them; the slice's are not held, and its views passed without it.
- The build folder must lie inside the checkout, or be reached through a
  link there: sign-off records the files that it judged only by their path
  in the checkout, and the top's check of its slices finds no record of a
  GDS outside it (run r18). `make signoff` refuses such a `BUILD`.
- DRC runs on a sample of 10 um windows at each level (36 of the slice's 63,
  84 of the top's 420); four further draws with `--seed` at each level are
  listed in run r18, and four on release 1.3's top in run r19. Sign-off's
  reports do not name the windows a draw took, so how many windows all
  draws took together is not known. Windows that no draw took are not
  checked.
- The SRAMs have typical-only timing views and no layout, so SRAM paths,
  SRAM power and the drop are estimates, and their layout must come from
  elsewhere before a chip-level DRC or LVS.
- Mutants that survive, each with no effect at any port:
  - bit 6 of the tap's frame counter (slice control mutant 95). With that
    bit inverted at every count, the counter reads k after an even number k
    of frames, and k with bit 6 inverted after an odd number, wrap at 128
    included. An odd count has bit 0 set, so it fails the tap test at every
    decimation of 1 or more and passes it at 0, exactly as the true count
    does. The counter feeds nothing else, so the same frames are tapped at
    every decimation.
  - the estimator's `!abort` on `difference_valid` (top control mutant 91).
    The mutant raises `difference_valid` one cycle after an abort that meets
    a running compare. By then the abort has sent the estimator to SCAN, so
    `compare_end` cannot fire, and the only change is one extra update of
    `all_pass`. That flag is read only at a compare end, and every compare
    start sets it again first.
- Slice mutants 10, 27, 91 and 93 are caught only by the slice's own
  testbench (`tb/lc_slice_tb.sv`), which sign-off leaves out at a release.
  The top's testbench cannot see the tap between tapped samples (10, 91,
  93), and it never writes a nonzero imaginary coefficient in column 3,
  because the top's factors are lower-triangular with a real diagonal (27).
  A release run therefore still reads 93.3% of all and 85% of control
  mutants at the slice. The slice's testbench runs under coverage and
  mutants only, not in sign-off's bench or gate-level groups, and checks one
  slice alone; nothing checks the four slice instances inside `lc_top`.
- The four-state reset check shows `imp*_valid`, `reg_ack`, `reg_err` and
  `nbr_out` known after each reset; the data outputs are not checked.
- Fast-corner hold is thin, and thinner than in release 1.1 since the
  margins follow the correlation: +8.5 ps in the slice alone, at the top
  and in flat timing, for both tops (runs r18 and r19).
- The bus budgets of two abutted blocks (450 ps outside delay each way) are
  not a split of one period: the chip must time the abutted `nbr_out` to
  `nbr_in` path with both blocks' views (see the integration notes).
- Scan covers shift only: no capture mode and no test patterns.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog of the slice, the top and their common wrappers |
| `sim/` | plain-write simulation models of the two SRAMs |
| `model/` | bit-exact Python reference model and the inverse-CDF table generator |
| `tb/` | self-checking testbenches of `lc_top` and of `lc_slice` on its own ports |
| `tests/` | model tests, unit benches, test inputs (`cases/`) |
| `constraints/` | SDC of each level and mode |
| `eco/` | each functional ECO on a released layout: change note, RTL and bench patches, make targets |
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
at both levels and on the changed top of the count_clear ECO, the scan shift
and four-state reset checks and their bad cases, the bad cases of the
timing, layer RC and hand-off checks and of the comparison between two
releases' hand-offs, both levels through
placement, the equivalence of the placed slice with its RTL, the early
sign-off of both placed levels and the floorplan check.

    make signoff

rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
level (`build/signoff/lc_slice`, then `build/signoff/lc_top`), and then the
project's own checks on the final layouts: scan shift, four-state reset,
SLVT share, floorplan, flat timing, clock arrivals, the top's spread drop,
slack correlation, the stage margins' derivation and the stage margins. It
fails at the end if any step failed. `make images` redraws the pictures,
`make check-layer-rc` holds the layer RC in use to a new fit of the routed
layouts, and `make fit-layer-rc` writes that fit. `build/` may be a link to
a cache folder; every result in it is rebuilt from committed files. Any
other folder inside the checkout serves too (`make signoff BUILD=alt`, where
`alt` may be a link to a folder anywhere), since sign-off is given the build
folder with `-D build=...`. A path outside the checkout is refused: sign-off
records the files that it judged by their path in the checkout and leaves
out others, so the top's check of its slices would find no record of their
GDS.

    make handoff
    make check-handoff

build the hand-off views of both levels, the flow's baseline and a manifest
in `build/handoff` after `make signoff`, and hold each view to what sign-off
judged (`doc/integration.rst` lists them, `doc/flow.rst` describes the
flow). `make eco-demo` and `make eco-demo-top` show the ECO stage on a
slice and on a top built without hold repair, views included (runs r10,
r18 and r19), `make correlation-split-lc_top`
splits the global route's difference to sign-off into clock, cell and wire,
and `make ir-split` splits the top's drop into its parts (run r11).

### Release 1.3: the count_clear ECO

After `make signoff`, in the same build folder:

    make eco-count-clear
    make eco-count-clear-signoff
    make handoff
    make eco-count-clear-handoff
    make eco-count-clear-check-handoff

patch the change into release 1.2's routed top (`build/eco/count_clear`,
`eco/count_clear/README.rst` gives the steps and the change note), sign it
off as `lc_top-eco1` (`build/signoff/lc_top-eco1`), build release 1.3's
hand-off beside release 1.2's and check it, with the comparison between the
two. `make eco-count-clear-image` draws the changed top with the new cells
marked (`doc/images/lc_top_eco_count_clear.png`).
