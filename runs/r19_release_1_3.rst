Release 1.3: the count_clear ECO on the routed top of release 1.2
==================================================================

Release 1.3 is the slice of release 1.2 with a changed top: a host write
clears the estimator's and the refit engine's counts, and ``ID`` reads
0x4C430002 (``doc/interface.rst``, count registers). The change was patched
into the routed and filled top of release 1.2 with every start cell in
place (``eco/count_clear``). This record holds the release run and its
follow-up:

- Run r19 rebuilt release 1.2, made the ECO, signed off all three
  configurations, built and checked both hand-offs, drew four more DRC
  samples of the changed top and ran both ECO demonstrations, on a clean
  clone of commit 8c281c7 with an empty build folder and an empty home
  folder, on 8 router threads (the demonstrations on 4).
- After it, sign-off's fault check, planting each mutant of the changed
  logic, found two that the bench missed. Commit 59be364 times those
  outcomes into the clear and adds the 14 mutants as faults. The release
  chain was then run again on a clean clone of 59be364 (run r19b below),
  without the demonstrations and the DRC draws, whose inputs did not change.

Every layout of both runs is the same: the base DEFs equal a rebuild of
release 1.2's commit, and the changed top's DEF is byte for byte the same in
both runs. The GDS files of the two runs differ in 1,128 bytes, for the base
top and the changed top alike, which points to the dates that GDS records
carry; this was not checked further.

Commands
--------

In a clean clone, with ``build`` a link to an empty folder and ``HOME`` an
empty folder::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
    make eco-count-clear PNR_THREADS=8
    make eco-count-clear-signoff SIGNOFF_FLAGS=--record
    make handoff
    make check-handoff
    make eco-count-clear-handoff
    make eco-count-clear-check-handoff
    signoff run signoff/lc_slice.toml -D build=build --release --out build/signoff/release-lc_slice
    signoff run signoff/lc_top.toml -D build=build --release --out build/signoff/release-lc_top
    signoff run signoff/lc_top.eco1.toml -D build=build -D eco_build=build/eco/count_clear --release --out build/signoff/release-lc_top-eco1
    signoff run signoff/lc_top.eco1.toml -D build=build -D eco_build=build/eco/count_clear --only drc --seed N --out build/signoff/drc-seedN-lc_top-eco1
    make eco-demo PNR_THREADS=4
    make eco-demo-top PNR_THREADS=4
    make flat-timing SIGNOFF_RUN_lc_top=build/signoff/lc_top-eco1 TIMING_BUILD=build/eco/count_clear/timing
    make clock-arrivals-lc_top-SS clock-arrivals-lc_top-FF SIGNOFF_RUN_lc_top=build/signoff/lc_top-eco1 TIMING_BUILD=build/eco/count_clear/timing
    python3 scripts/check_vt_share.py build/tech/tech.json build/eco/count_clear/lc_top/final/lc_top.def

The DRC draws took seeds 41 to 44. The two demonstrations ran one after the
other beside the rest. The last three lines, flat timing, clock arrivals
and the SLVT share of the changed top, were run by hand in the same clone
once the rest had ended: flat timing passed with +30.0 ps of setup at SS
and +8.5 ps of hold at FF, the clock arrivals passed with a ``clk_core``
spread of 26.6 ps at SS and 12.7 ps at FF (release 1.2's top: 26.6 and
13.0), and SLVT cells are 1,463 of 31,330 (4.67%, release 1.2's top
4.60%).

Attempts
--------

- A first attempt at commit 50b07c7 was stopped after the ECO's sign-off:
  its clone lay where sign-off finds no locked limits to compare, so the
  ``lock`` check read "not applicable" in every run. Its layouts and
  figures were those below. Commit 8c281c7 then changed only CI's package
  installation, and run r19 was made in a clone where the lock check runs.
- Run r19 at 8c281c7 passed every step (below).
- Run r19b at 59be364 repeated the release chain after the bench change.

Release 1.2 rebuilt
-------------------

``make signoff`` took 18 min 58 s and ended with "make signoff: every step
passed"::

    SIGNOFF PASS lc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the same rows that ``runs/signoff.csv`` holds since run
r18, and left the file unchanged. Run r18's own build folder no longer
exists (this machine was replaced since), so the final DEFs were compared
with a rebuild of release 1.2's commit 2a3a4e8 on this machine
(``make route-lc_slice route-lc_top PNR_THREADS=8`` in another clean clone).
Both are byte for byte equal::

    b5d5dd0145e25d2c493dcbc2525ea930595a789ae7ce830c5a703893595e52ba  lc_slice.def
    bd9f6bd341b57c83f02c8e3c903d78067fe55072e1e9c48a5edbb488f37e3c42  lc_top.def

Their sign-off figures (setup +30.6 and +30.0 ps at SS, hold +8.5 ps at FF
at both levels, and the rest) are run r18's, and the record check at
``--release`` compared them with run r18's rows and passed.

Between 2a3a4e8 and the release commit, ``rtl/`` and ``constraints/`` are
unchanged. ``flow/`` changed in the ECO stage (``flow/eco.tcl``) and in one
input list of ``flow/flow.mk``: the slice's extraction for its views now also
counts ``signoff/lc_slice.ports.toml``, into which commit b3d819d moved the
slice's port budgets unchanged. ``tb/`` gained the ``stale_memory`` run of
design review R6, and ``sim/`` the plusargs that load its SRAM contents.

The ECO
-------

``make eco-count-clear`` took 122 s. Its cone comparison found the 48
changed registers that ``eco/count_clear/eco.mk`` lists, and no other: 11,857
roots compared over 524,288 random patterns and 10,205 over every value of
their leaves. The figures against the change note:

.. list-table::
   :header-rows: 1

   * - figure
     - change note, from the cones
     - allowed (goal in ``lc_top-eco1``)
     - run r19, sign-off
   * - cells added
     - 250
     - 300
     - 250
   * - cells removed
     - 152
     - 175
     - 151
   * - cells resized
     - 0 (only the ECO stage may resize)
     - 
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 536 (first written as 384)
     - 700
     - 593

The patch removed 150 of the 152 predicted gates and one that release 1.2's
route repair had rebuilt from the other two (``remap12084``). The 593
rerouted nets are the 250 new nets, the 151 nets of removed gates, 155 nets
of the start layout whose pins changed and 37 neighbours that the router
moved. The ECO stage found nothing to repair (setup and hold met at its
margins before and after), so it added, resized and moved nothing. The
top's cells went from 31,231 to 31,330, its cell area from 4,537.6 to
4,544.1 um2 and its wire length from 357,655 to 359,093 um. Synthesis of the
changed RTL gives 20,118 cells against 20,228.

.. list-table::
   :header-rows: 1

   * - slack, sign-off, func (ps)
     - release 1.2 top
     - release 1.3 top
   * - setup at SS / TT / FF
     - +30.0 / +145.6 / +197.9
     - +30.0 / +145.1 / +197.8
   * - hold at SS / TT / FF
     - +22.8 / +12.9 / +8.5
     - +22.8 / +12.9 / +8.5
   * - setup at SS, shift
     - +643.1
     - +642.6
   * - flow's final stage, setup at SS / hold at FF
     - +26.5 / +9.4
     - +26.5 / +9.4
   * - flat timing with the slices in place, setup at SS / hold at FF
     - +30.0 / +8.5 (run r18)
     - +30.0 / +8.5
   * - power on the workload at TT
     - 111.23 mW
     - 111.24 mW

The picture ``doc/images/lc_top_eco_count_clear.png`` (``make
eco-count-clear-image``) marks the 250 new cells: they lie in the logic
column beside the estimator's and the refit engine's registers.

Sign-off of the ECO
-------------------

``make eco-count-clear-signoff SIGNOFF_FLAGS=--record`` took 10 min 44 s::

    SIGNOFF PASS lc_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

and wrote the configuration's rows, which equal those already committed.
With ``--release`` (7 min 21 s)::

    SIGNOFF PASS lc_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check against release 1.2's top, item by item:

.. list-table::
   :header-rows: 1

   * - item
     - verdict
   * - ports, pins, pin order, outline, clock tree
     - pass, 0 changes each
   * - placement
     - pass, 0 changes besides the 151 removed cells that ``except`` names
   * - listed
     - pass, every ``except`` name matches a change

``equiv`` proved the final netlist equal to the changed RTL's synthesis at
all 702 outputs, 5,166 registers (next state, clock and reset) and 794
macro inputs, with scan enables at 0 and the 13 scan outputs left out, and
no undecided point. The ``rtl`` check of that synthesis against the RTL
proved 5,068 of 5,166 registers; the other 98 compare points rest on 20,000
random cycles, as in release 1.2's top. Coverage was 99.6% of lines and
99.2% of branches, mutants 100% of all and 95% of control (survivor 91,
the estimator's ``!abort``, as in release 1.2). The bench passed its 17
items, the ``count_clear`` and ``stale_memory`` runs among them, and gate
simulation of the final netlist passed every run from three random starts
and from all ones.

Mutants of the changed logic
----------------------------

Sign-off's mutant draw is random and does not aim at the changed lines. In
the working tree after run r19, 14 mutants of the change were planted as
sign-off faults (``tests/cases/count_clear_faults``): each count not cleared,
each count's event lost in the cycle of its clear, either clear ignored,
the clears swapped, a read clearing either register, the clear dropping the
last rejected pair, and ``ID`` at release 1.2's value. With the bench of run
r19, 12 were caught and 2 survived: an in-tolerance or out-of-tolerance
outcome lost in the cycle of an ``EST_COUNTS`` clear. The collision trials
timed only a not-observed outcome. Commit 59be364 adds trials that judge
pair 5 on full-rate frames against a tolerance that every estimate meets or
none does; a write then meets the second verdict 631 holds after the
trigger, and all 14 faults are caught.

Run r19b
--------

On a clean clone of 59be364 with an empty build folder and home folder:

- ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8``: every step passed
  in 19 min 46 s, both final DEFs again equal to release 1.2's rebuild.
- ``make eco-count-clear`` (115 s): the same DEF as run r19.
- ``make eco-count-clear-signoff SIGNOFF_FLAGS=--record`` (8 min 42 s):
  ``SIGNOFF PASS lc_top-eco1: 31 passed; not applicable: antenna, rebuilt,
  record``, the fault check passing all 14 faults. Control mutant 91
  (``!abort``), a survivor in run r19, was proved equivalent here, so
  control mutants read 100%.
- ``make handoff``, ``make check-handoff``, ``make eco-count-clear-handoff``
  and ``make eco-count-clear-check-handoff``: passed, with the same
  comparison with release 1.2 as in run r19.
- ``--release``: ``SIGNOFF PASS lc_slice: 29 passed``, ``SIGNOFF PASS
  lc_top: 30 passed`` and ``SIGNOFF PASS lc_top-eco1: 32 passed; not
  applicable: antenna, rebuilt``.

``--record`` left ``runs/signoff.csv`` unchanged in both runs.

Hand-off
--------

``make handoff`` (218 s) wrote 53 files, and ``make check-handoff`` (291 s)
passed every check for release 1.2's views: the timing views lie within
1.31 ps optimistic and 15.43 ps pessimistic of the layout at the slice, and
within 0.65 ps optimistic and 0.92 ps pessimistic at the top.

``make eco-count-clear-handoff`` (137 s) built release 1.3's hand-off in
``build/eco/count_clear/handoff``, and ``make eco-count-clear-check-handoff``
(287 s) passed: every check of ``make check-handoff`` on it (the top's views
within 0.65 ps optimistic and 0.93 ps pessimistic of the changed layout),
and the comparison with release 1.2's hand-off:

- unchanged byte for byte: every file of the slice (GDS, LEF, netlists,
  Liberty and SPEF at SS, TT and FF, stand-alone SDCs, pin order), and the
  top's LEF and pin order;
- the top's stand-alone SDCs of both modes: the same 4,473 and 4,476 lines,
  commands and figures, but for the reference register that the port
  delays of two clocks count from. The constraints take the register
  nearest the layout's mean clock arrival, and the changed layout's
  extraction moved that choice: ``clk_core`` from
  ``u_reg_file.dwell_frames[15]`` to ``u_estimator.count_out[1]``,
  ``clk_bus`` from ``u_bus.west_stage[223]`` to ``u_bus.west_stage[115]``.
  Timed from the new file, setup and hold lie within 0.34 ps of sign-off's
  at every corner and mode;
- new: the top's netlists, GDS, and Liberty and SPEF at SS, TT and FF.

The top's port figures on the layout moved by up to 2.25 ps from release
1.2's (``nbr_in[151]`` setup to ``clk_bus`` at SS, 2.2 ps less required),
and 347 of 2,946 by more than 0.05 ps at SS. The cause was not traced; the
bus stages are far from the new cells.

Release runs and DRC draws
--------------------------

With ``--release``, at commit 8c281c7::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lc_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

At ``--release`` the slice reads 93.3% of all and 85% of control mutants,
with survivors 10, 27, 91 and 93, since the slice's own bench is left out
there, as in release 1.2.

The sign-off run of the changed top and the four draws with ``--seed`` 41
to 44 each ran the deck on 84 of the top's 420 windows, and each passed with
no violation. Sign-off's reports give the number of windows a draw took but
not which, and run r18's draws are gone with the machine they ran on, so
how many windows the draws of runs r18 and r19 took together is not known.

ECO demonstrations
------------------

Both ran on the clean clone of 8c281c7.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make eco-demo`` (slice)
     - ``make eco-demo-top``
   * - time
     - 5 min 55 s
     - 10 min 47 s
   * - hold at FF before the ECO stage (router's timer)
     - -17.1 ps
     - -2.3 ps
   * - endpoints under the stage's target (margin + 1 ps)
     - 114
     - 553
   * - buffers added, cells resized, moved back
     - 164, 1, 0
     - 549, 26, 19
   * - nets rerouted
     - 280
     - 1,141
   * - hold at FF after it (router's timer)
     - +6.4 ps
     - +5.6 ps
   * - sign-off
     - SIGNOFF PASS lc_slice-eco, 30 passed
     - SIGNOFF PASS lc_top-eco, 31 passed
   * - sign-off setup at SS / hold at FF
     - +36.7 / +4.3 ps
     - +31.2 / +3.3 ps
   * - frozen items
     - logic, pins, outline: 0 changes
     - logic, ports, pins, pin order, outline, clock tree: 0 changes

At the top the stage added about one buffer for each endpoint under its
target, where the former call added 1,069 for 2 (doc/flow.rst, "Hold repair
at the top"). Every port buffer kept its cell, place and orientation, which
the stage checks and stops on otherwise, and the frozen ports and pins
passed. Sign-off counts 18 cells moved at the top: resized hold buffers
that legalization shifted, which is why its placement is not frozen.

Not run or not checked
----------------------

- Which DRC windows the draws took, and so their union with run r18's.
- Flat timing and the clock-arrival check of the changed top ran once, by
  hand; ``make signoff`` runs them on the base layouts only, and the
  freshness check of ``make flat-timing`` compares the parasitics with the
  base layout's date, not the changed top's.
- The cone comparison is exhaustive only for roots of at most 32 leaves;
  the rest rest on 524,288 random patterns. Sign-off's equivalence of the
  final netlist with the new synthesis is a full proof.
- The demonstrations' sign-off reads less hold at FF than the stage's own
  timer (3.3 against 5.6 ps at the top, 4.3 against 6.4 at the slice); both
  pass. The stage's 1 ps guard comes from the top's demonstration alone.
- The router's fallback for a pin without access point was not needed in
  any ECO of this run, so it is untried.
- A count's wrap at 1,023 or 65,535 in the cycle of a clear is not run.
