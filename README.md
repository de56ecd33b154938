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

Release 1.5.1: release 1.5 with its top bench's `stale_memory` run held to
the interface. Release 1.5 is release 1.3 and its 1.125 GHz grade (`g1125`)
as release 1.4 has them, and a spare-cell base of release 1.3 at 1.0625 GHz
(`make VARIANT=sp`) with the first metal-only change on it, `count_saturate`
(`eco/count_saturate`), which stops the estimator's three outcome counts
and the refit engine's reject count at all ones and sets `ID` to
0x4C430003 (`doc/interface.rst`, count registers). The base has release
1.3's function, dies, pins and grids, 635 spare cells at the top and 248 in
each slice, and its revision bits on tie cells; the change takes 80 of its
spares and new wiring on M1 to M4 alone, with every cell and every layer
from V4 up as the base has it. Release 1.5.1 changes no design, flow or
layout. Its `stale_memory` run loads the stale SRAM words once the power-up
reset holds every level (after the 5th `clk_core` edge, the edge that the
interface's reset table now gives) and refits every target pair never
committed, 248 of 256, where it refitted 4 (Design review, rows S6 and
T2). The release run (run r24) on a clean clone of commit e6dd1eb with an
empty build folder and an empty home folder rebuilt release 1.3, the grade,
the base and the change with every DEF byte for byte as run r23 built it,
and ended **SIGNOFF PASS with `--release` for all eight configurations**:
`lc_slice`, `lc_top`, `lc_top-eco1`, `lc_slice-g1125`, `lc_top-g1125`,
`lc_slice-sp`, `lc_top-sp` and `lc_top-eco2`, with `signoff/pending`
empty. Every own check of `make signoff` passed at each level of each build,
and every hand-off was rebuilt and passed its check, with every view equal
to run r23's but the time stamps in GDS and SPEF files.
`rtl/` holds release 1.2's RTL; release 1.3's is `rtl/` with
`eco/count_clear/rtl.patch`, the base's adds `variants/sp/rtl.patch`, and
the change adds `eco/count_saturate/rtl.patch`. Figures that rest on the
SRAMs' typical-only views are estimates. The figures below are run r24's,
which repeated every sign-off figure of run r23's `--release` runs but
the simulators' times, release 1.3's first, then the base's, then the
changed top's where it differs; the grade's are in run r23's record and
repeat in run r24.

| target | limit | lc_slice, 1.3 / base | lc_top, 1.3 / base / change | run |
|---|---|---|---|---|
| core clock, setup at SS, func | 941.176 ps, slack >= 0 | +30.6 / +37.2 ps | +30.0 / +28.6 / +28.6 ps | r24, sign-off, extracted, 5% derates |
| hold at FF, func | slack >= 0 with 8 ps uncertainty | +8.5 / +7.6 ps | +8.5 / +7.7 / +7.7 ps | r24, sign-off |
| scan shift at 100 MHz, setup at SS | slack >= 0 | +4,405 / +4,416 ps | +643 / +666 / +666 ps | r24, sign-off |
| flat timing across both levels | slack >= 0 | | setup +30.0 / +28.6 ps (SS), hold +8.5 / +7.6 ps (FF) | r24, own check |
| throughput and latency | 1000 samples per 1000 cycles, at most 8 cycles | 1000, 8 | 1000, 8 | r24, testbench workload |
| cells, synthesized | planned 12,200 and 20,200 | 12,161 / 12,161 | 20,118 / 20,175 / 20,169 of its own | r24, sign-off size |
| cells, placed | about 117,000 in all (first estimate) | 13,351 / 13,572 | 31,330 / 32,109 / 32,109 of its own | r24 |
| spare cells | about 2% of the placed cells, every kind within 20 um of every register | 248, worst 16.9 um | 635 and 16 revision twins, worst 17.1 um; 80 used by the change | r24, `make check-spares` |
| cell area, placed | | 2,062.4 / 2,095.0 um2 | 4,544.1 / 4,522.9 um2 of its own | r24, sign-off |
| die area | 5,641 and 40,520 um2 | 5,640.7 um2 at both | 40,519.8 um2 at all | r24, sign-off goals |
| static IR drop (estimate) | 2% per rail, shared 0.3% and 1.7% | VDD 0.143 / 0.164%, VSS 0.151 / 0.161% | VDD 1.256 / 1.258%, VSS 1.153 / 1.151% | r24, sign-off |
| SLVT share of final cells | at most 28% | 9.3 / 9.5% | 4.7 / 2.0% | r24, own check |
| global route against signed-off slack | mean 15 ps, 95th percentile 35 ps | 1.9 and 4.1 / 2.3 and 4.3 ps | 3.1 and 8.6 (1.2's top) / 9.3 and 14.1 ps | r24, own check |
| stage margins | set from the run's own correlation, and met | derived and met | derived and met; the base's clock tree at 25 ps (run r22) | r24, `make margins-derived stage-margins` |
| power on the workload at TT (estimate) | | 19.9 / 20.0 mW | 111.2 / 110.6 / 110.6 mW, slices included | r24, sign-off |
| DRC and LVS | no error beyond a stock block's | pass | pass | r24, sign-off (DRC on sampled windows, see below) |
| metal-only change on the base (1.5) | no cell added, removed, moved or resized; M5 to M9 and V4 to V8 frozen | | 0, 0, 0, 0; 182 nets rerouted (at most 300); every frozen item unchanged | r24, sign-off of `lc_top-eco2` |
| line and branch coverage | at least 90% | 99.1% and 98.5% | 99.6% and 99.2% | r24, sign-off |
| mutants caught, all and control | 85% and 70% | 93.3% and 85% at both | 100% and 95% / 100% and 100% / 100% and 95%; 14 of 14 planted mutants of `count_saturate` | r24, sign-off with `--release` (its own draw) |
| hand-off | LEFs and pin orders equal release 1.3's | equal | base equal; changed top equal but for the order of its PIN blocks | r24, `make grade-compare-handoff VARIANT=sp`, `make eco-count-saturate-check-handoff VARIANT=sp` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both | SIGNOFF PASS at all three; 2 of 2 planted writes during a core reset caught at 1.2's top and the base's | r24, with `--release` |

The layout picture of the changed top, with its spare clusters, the spares
that the change used and its new wiring, is
`doc/images/lc_top_eco_count_saturate.png` (run r23).

Closed: the specification's refit accuracy, which promised every
coefficient of a target with clear pivots within 1 LSB of the exact
factor's rounding, replaced by what the arithmetic holds, the `ID` reset
value given for both builds, and nine behaviours that the specification
and interface left open stated, each read in the RTL, with no change to
the design, bench or layouts (run r25, commit 3c7eef5); the stale-memory
run held to the interface, loading its words
after the edge from which a core reset holds every level and refitting all
248 pairs never committed, with two planted writes during a reset caught
by it, and all eight configurations signed off with `--release` on
rebuilt, byte-equal layouts (run r24); the spare-cell base signed off at
both levels, its spare plan met at both levels and its
synthesized top proved equal to release 1.3's RTL, and the metal-only change
`count_saturate` signed off on it with every cell and every layer from V4 up
frozen, both hand-offs checked and shown equal to release 1.3's in LEFs
(the changed top's by content) and pin orders (runs r22 and r23); release 1.3 and the grade rebuilt byte for
byte and signed off again (run r23); the 1.125 GHz grade signed off at both levels with release 1.3's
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

- The specification's bound on the refit factor, L L^H of the factor before
  its final rounding within 0.05 target LSB of A for a target with four
  clear kept pivots, is the largest figure of the model's draws, not a
  proven bound; a rounded coefficient lay up to 13 LSB from the exact
  factor's rounding in 202 of 676,366 such targets drawn from random
  factors (run r25). The model tests and the top bench's factor check still
  hold every coefficient of a clear target within 1 LSB of the exact
  factor's rounding, which is true of their own targets only: a correct
  design fails either check on the specification's example target.
- A pair whose scan test is registered at the edge at which `CTRL` clears
  the refit enable is still refitted in the next cycle; the specification
  does not say so (found in reading the RTL for run r25).
- The stale-memory run loads one word into every address of each SRAM, so
  a write of that same word goes unseen, and it loads them at the power-up
  reset only: writes during a later core reset are checked by the
  `reset_core` run's commits that meet a reset, not against stale words.
  The load edge counts the SRAM models' own clock from time 0, which is
  `clk_core` in every netlist built so far. The two planted writes during a
  reset are sign-off faults of `lc_top` and `lc_top-sp` only, although the
  same run is in every configuration's bench. The run now ends at 192 us of
  the bench's 400 us watchdog (run r24).
- The reject count's saturation, its clear at all ones and its faults are
  shown only in the refit engine's unit bench, which sets the count near all
  ones through the engine's register (65,535 rejects are past the bench's
  budget). The `count_clear` run now takes 340 us of the bench's 400 us
  watchdog.
- The change `count_saturate` is the only metal-only change made; the
  route-alone method has not met a change whose nets need tracks that held
  nets occupy. Spare flops are at every chain's end, but the farthest
  `clk_core` register lies 47.3 um from one at the top and 35.4 um in the
  slice; no change has used a spare flop.
- At the base's top, 835 to 848 of the 1,000 worst endpoints by signed-off
  slack are scan-enable pins, so the clock tree's margin follows how the
  later stages rebuild that tree: 5 ps in use asked 40, 20 asked 25, 30 and
  40 asked 5, and 25 confirmed itself (run r22). Placement's estimate rule
  read +7.4 ps at the base's top against +0.5 and +9.1 ps at release 1.3's
  and the grade's; it gives 10 ps at the base and at the grade.
- Release 1.3, the grade and the base read the same `ID`, so the chip's
  records must say which views a block was built from.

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
  SRAM contents shifted in through scan, are not run.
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
  listed in run r18, four on release 1.3's top in run r19, four at each
  level of the grade in run r21, and four at each level of the spare-cell
  base and on the changed top in run r23. Sign-off's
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

It runs the model tests, the unit benches of the generator, the refit core
and the refit engine's saturating reject count, the sign-off command's lock, design, bench, coverage and mutant checks
at both levels and on the changed top of each ECO, the lock and design
checks of the 1.125 GHz grade's and the spare-cell base's configurations,
the reach test of the metal-only change and the bad cases of its picture,
the bad cases of the spare report, the scan shift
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

### Release 1.5: the spare-cell base and the change count_saturate

    make signoff VARIANT=sp
    make eco-count-saturate VARIANT=sp
    make eco-count-saturate-signoff VARIANT=sp
    make handoff VARIANT=sp
    make check-handoff VARIANT=sp
    make grade-compare-handoff VARIANT=sp
    make eco-count-saturate-handoff VARIANT=sp
    make eco-count-saturate-check-handoff VARIANT=sp

build the base in `build/sp` from release 1.3's RTL and bench with the
patches of `variants/sp`, with spare cells placed after global placement,
and sign it off as `lc_slice-sp` and `lc_top-sp` with every own check of
`make signoff`, `make check-layer-rc`, the proof of the base's top against
release 1.3's RTL (`make equiv-release-1-3`) and the spare plan
(`make check-spares`). `make eco-count-saturate` then makes the change in
metal on the base's routed top (`build/sp/eco/count_saturate`,
`eco/count_saturate/README.rst` gives the steps and the change note), and
its sign-off runs as `lc_top-eco2` with the changed top's flat timing,
clock arrivals and SLVT share. The hand-offs of the base and of the changed
top are built and compared with release 1.3's and the base's.
`make eco-count-saturate-image VARIANT=sp` draws the changed top
(`doc/images/lc_top_eco_count_saturate.png`) and `make grade-image
VARIANT=sp` the base's routed top (`doc/images/lc_top_sp_routed.png`).

