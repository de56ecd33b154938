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

Release 1.4: release 1.3 at 1.0625 GHz and its 1.125 GHz speed grade
(`g1125`), built beside each other from one RTL for the same slot of the
chip floorplan. Release 1.3 is the slice of release 1.2 with the changed
top of the count_clear ECO (`eco/count_clear`): a host write clears the
estimator's and the refit engine's counts, and `ID` reads 0x4C430002
(`doc/interface.rst`, count registers). The grade is release 1.3's RTL and
bench with `clk_core` at 888.888 ps, closed by the layout alone, with
release 1.3's dies, pins, grids and port budgets (`doc/flow.rst`, speed
grades). All five configurations are **signed off**: the release run (run
r21) on a clean clone of commit ec33f85 with an empty build folder and an
empty home folder rebuilt release 1.3's base and changed top byte for byte
as run r19 built them, built the grade, and ended SIGNOFF PASS for
`lc_slice`, `lc_top` (release 1.2's top), `lc_top-eco1` (release 1.3's
top), `lc_slice-g1125` and `lc_top-g1125` with the locked limits, also with
`--release`, and passed every own check and the hand-off checks of both
grades; the grade's LEFs and pin orders equal release 1.3's. `signoff/pending`
is empty. `rtl/` and `constraints/` hold release 1.2's RTL and release 1.3's
constraint values; release 1.3's RTL is `rtl/` with
`eco/count_clear/rtl.patch`, and the grade takes the same. Figures that rest
on the SRAMs' typical-only views are estimates. The figures below are run
r21's, release 1.3's first and the grade's second.

| target | limit | lc_slice, 1.3 / g1125 | lc_top, 1.3 / g1125 | run |
|---|---|---|---|---|
| core clock, setup at SS, func | 941.176 ps at 1.3, 888.888 ps at g1125, slack >= 0 | +30.6 / +26.5 ps | +30.0 / +48.8 ps | r21, sign-off, extracted, 5% derates |
| hold at FF, func | slack >= 0 with 8 ps uncertainty | +8.5 / +8.7 ps | +8.5 / +9.0 ps | r21, sign-off |
| scan shift at 100 MHz, setup at SS | slack >= 0 | +4,405 / +4,422 ps | +643 / +623 ps | r21, sign-off |
| flat timing across both levels | slack >= 0 | | setup +30.0 / +26.5 ps (SS), hold +8.5 / +8.7 ps (FF) | r21, own check |
| longest `set_max_delay` | 0.9 ns at 1.3, 0.85 ns at g1125 | | 0.9 / 0.85 ns | r21, sign-off sdc |
| throughput | 1000 samples per 1000 cycles | 1000 | 1000 | r21, testbench workload |
| latency, link sum to impaired sample | at most 8 cycles | 8 | 8 | r21, testbench workload |
| cells, synthesized | planned 12,200 and 20,200 | 12,161 / 12,468 | 20,118 / 20,237 of its own | r21, sign-off size |
| cells, placed | about 117,000 in all (first estimate) | 13,351 / 13,748 | 31,330 / 31,605 of its own; 84,734 / 86,597 in all | r21 |
| cell area, placed | | 2,062.4 / 2,106.9 um2 | 4,544.1 / 4,551.2 um2 of its own | r21, sign-off |
| SRAMs | 14 | 3 (256x32) | 2 (256x128); 14 in all | r21 |
| die area | 5,641 and 40,520 um2 | 5,640.7 um2 (67.392 x 83.700 um) at both | 40,519.8 um2 (203.904 x 198.720 um) at both | r21, sign-off goals |
| floorplan | near-square, 2x2, 54% at start, channels at most 12 um | 53.7% / 54.2% at the floorplan | aspect 1.026; channels 11.66 and 11.34 um | r21, floorplan check |
| routing layers | M1-M5; M1-M7 with M8-M9 for power | M2-M5 | M2-M7, supply to M9 | r21, sign-off |
| static IR drop (estimate) | 2% per rail, shared 0.3% and 1.7% | VDD 0.143 / 0.165%, VSS 0.151 / 0.191% | VDD 1.256 / 1.312%, VSS 1.153 / 1.201% | r21, sign-off |
| SLVT share of placed and final cells | at most 28% | placed 10.3 / 10.3%, final 9.3 / 12.2% | placed 6.5 / 6.3%, final 4.7 / 4.5% | r21, own check |
| DRC and LVS | no error beyond a stock block's | pass | pass | r21, sign-off (DRC on sampled windows, see below) |
| global route against signed-off slack | mean 15 ps, 95th percentile 35 ps | 1.9 and 4.1 / 1.8 and 3.9 ps | 3.1 and 8.6 ps (1.2's top) / 7.6 and 12.3 ps | r21, own check, 1,000 worst clk_core endpoints |
| stage margins | set from the run's own correlation, and met | derived and met at both | derived and met at both (1.2's top for 1.3) | r21, `make margins-derived stage-margins` |
| power on the workload at TT (estimate) | | 19.9 / 20.8 mW | 111.2 / 115.5 mW, slices included | r21, sign-off |
| functional ECO on the routed top (1.3) | frozen ports, pins, pin order, outline, clock tree, placement; cells and nets within the change note's bounds | | 250 added (at most 300), 151 removed (175), 0 moved (0), 593 nets rerouted (700) | r21, sign-off of `lc_top-eco1` |
| line and branch coverage | at least 90% | 99.1% and 98.5% | 99.6% and 99.2% | r21, sign-off |
| mutants caught, all and control | 85% and 70% | 100% and 95% at both (93.3% and 85% at `--release`, top bench only) | 100% and 100% / 100% and 95%; 14 of 14 planted mutants of the change | r21, sign-off |
| hand-off of the grade | LEFs and pin orders equal release 1.3's | equal | equal | r21, `make grade-compare-handoff GRADE=g1125` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both | SIGNOFF PASS (`lc_top-eco1`, `lc_top-g1125`; 1.2's `lc_top` too) | r21, also with `--release` |

Closed: the 1.125 GHz grade signed off at both levels with release 1.3's
RTL, dies, pins and grids, its own port split and stage margins, and its
hand-off shown equal to release 1.3's in both LEFs and pin orders (runs
r20 and r21); release 1.3 rebuilt byte for byte and signed off again, with
flat timing, clock arrivals and the SLVT share of its changed top now run
by `make eco-count-clear-signoff` (run r21); the cause of release 1.3's
port-figure move, which is coupling of the ECO's new wires to the `nbr_in`
wires and not the change of reference register (run r20); release 1.3's
top signed off on release 1.2's routed layout with its placement frozen,
every planted mutant of the change caught (runs r19 and r19b); the ECO
stage's hold repair at the top shown on a top and a slice built without
hold repair (run r19); wrong SRAM contents at power-up (design review R6)
in the bench and gate-level groups of every sign-off; the layer RC at a
fixed point with the release layouts, checked again on the grade's
(runs r17, r18 and r21); the hand-off views of both levels, each passing
its check; the top's drop under sign-off's model of a hardened slice (run
r11, from 2.84% to 1.26%); coverage and mutants in CI, for the changed top
too.

Open and known weaknesses:

- The functional ECO is shown on one change. Its cone comparison is
  exhaustive only for roots of at most 32 leaves and rests on 524,288
  random patterns for the others (sign-off's equivalence of the final
  netlist is a full proof); it copies each changed cone whole from the new
  synthesis, where sharing more of the start layout's gates would add
  fewer cells; and the router's fallback for a pin without access point
  has never been needed, so it is untried (run r19).
- The top's stand-alone SDCs of release 1.3 name other reference registers
  for `clk_core` and `clk_bus` than 1.2's, chosen on 2 to 3 fs of
  difference from the mean arrival; its port figures moved by up to
  2.25 ps through coupling of the ECO's wires to the `nbr_in` wires (run
  r20). The ECO router keeps no tracks free beside untouched nets.
- The spread drop, global-route correlation and stage margins of release
  1.3 are run on release 1.2's top, whose layout the ECO patched; the
  changed top gets flat timing, clock arrivals and the SLVT share.
- In the ECO demonstrations sign-off reads less hold at FF than the stage's
  own timer (+3.3 against +5.6 ps at the top, +4.3 against +6.4 ps at the
  slice); both pass. The stage's 1 ps guard on hold comes from the top's
  demonstration alone.
- A count's wrap at its largest value in the cycle of a clear, and wrong
  SRAM contents shifted in through scan, are not run. The stale-memory run
  loads one chosen word into every address of each SRAM.
- Placement's own figures swing with the clock tree's repair, which resizes
  most of the placed netlist (run r20), so they set no margin. The grade
  gives placement a margin from its estimate of the signed-off layout
  instead, a rule whose stability rests on one build at each grade; release
  1.3 keeps the rule it was closed with, under which placement takes the
  clock tree's margin, and its top's placement setup margin of 5 ps would
  read 10 under the grade's rule. The hold floor of 10 ps at the clock
  tree and global route rests on the tails of one round of run r17.
- The grade's top clock-tree setup margin stands at 10 ps between two
  figures: the rule asked 15 with 5 in use and 5 with 15 in use (run r20).
  With 15 ps at placement and the clock tree, the detailed route left one
  V6 cut spacing on a single long net that two more routes of that net did
  not clear; the rule's 10 ps at placement routed clean.
- Both grades run the same RTL, so `ID` cannot tell them apart; the chip's
  records must say which grade a block is.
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
  listed in run r18, four on release 1.3's top in run r19, and four at each
  level of the grade in run r21. Sign-off's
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
  margins follow the correlation: +8.5 to +9.0 ps in the slices alone, at
  the tops and in flat timing, at both grades (run r21).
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
at both levels and on the changed top of the count_clear ECO, the lock and
design checks of the 1.125 GHz grade's configurations, the scan shift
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
The changed top's flat timing, clock arrivals and SLVT share run at the end
of `make eco-count-clear-signoff` (`make eco-count-clear-checks`).

### Release 1.4: the 1.125 GHz grade

    make signoff GRADE=g1125
    make handoff GRADE=g1125
    make check-handoff GRADE=g1125
    make grade-compare-handoff GRADE=g1125

build the grade in `build/g1125` from release 1.3's RTL and bench
(`rtl/` and `tb/` with the patches of `eco/count_clear`, copied into
`build/g1125/src`), sign it off as `lc_slice-g1125` and `lc_top-g1125` with
every own check of `make signoff` and `make check-layer-rc`, build its
hand-off, and compare that with release 1.3's in `build/eco/count_clear/handoff`.
Without `GRADE`, make builds release 1.3's grade from `rtl/` as before.
`doc/flow.rst` (speed grades) lists what a grade sets, and run r20 how the
grade was closed. The grade's layouts are not drawn in `doc/images/`.

