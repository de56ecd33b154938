Release 1.5: the spare-cell base and the change count_saturate
=============================================================

Release 1.5 is release 1.3 and its 1.125 GHz grade as release 1.4 has them,
the spare-cell base of release 1.3 at 1.0625 GHz (``make VARIANT=sp``) and
the metal-only change ``count_saturate`` on the base's routed top. Run r23
built and signed off all of them on a clean clone of commit 05a599b, with
``build`` a link to an empty folder and ``HOME`` an empty folder. How the
base's settings and the change's stage were found is in run r22.

Commands
--------

Three chains ran side by side, each on 4 router threads: release 1.3,
the grade, and the base with the change. The grade's and the base's
comparison with release 1.3's hand-off waited for release 1.3's
hand-off. Only the base's and the change's sign-offs ran with
``--record``; release 1.3's and the grade's were held by sign-off's
``record`` check to run r21's rows.

::

    make signoff PNR_THREADS=4                                            (2,644 s)
    make eco-count-clear PNR_THREADS=4                                    (136 s)
    make eco-count-clear-signoff                                          (1,367 s)
    make handoff; make check-handoff
    make eco-count-clear-handoff; make eco-count-clear-check-handoff
    signoff run signoff/{lc_slice,lc_top,lc_top.eco1}.toml ... --release

    make signoff GRADE=g1125 PNR_THREADS=4                                (3,287 s)
    make handoff GRADE=g1125; make check-handoff GRADE=g1125              (225 s, 822 s)
    make grade-compare-handoff GRADE=g1125
    signoff run signoff/LEVEL-g1125.toml -D build=build/g1125 --release

    make signoff VARIANT=sp SIGNOFF_FLAGS=--record PNR_THREADS=4          (3,273 s)
    make eco-count-saturate VARIANT=sp                                    (46 s)
    make eco-count-saturate-signoff VARIANT=sp SIGNOFF_FLAGS=--record     (1,515 s)
    make handoff VARIANT=sp; make check-handoff VARIANT=sp
    make eco-count-saturate-handoff VARIANT=sp
    make eco-count-saturate-check-handoff VARIANT=sp
    make grade-compare-handoff VARIANT=sp
    signoff run signoff/{lc_slice-sp,lc_top-sp,lc_top-eco2}.toml ... --release
    signoff run signoff/{lc_slice-sp,lc_top-sp,lc_top-eco2}.toml ... --only drc --seed N   (N = 51 to 54)

The DRC draws ran last, side by side: the chain's own loop, one seed at a
time, was stopped at its first draw, and all twelve draws were started
together from the same clone with out folders of their own
(``build/sp/signoff/drcp-LEVEL-N``).

Release 1.3's chain was started twice. In the first start, the slice's
sign-off refused ``build/signoff/lc_slice``, which held files that a
sign-off of an earlier attempt, stopped before this run, had written after
the build folder was emptied. That folder and the top's were emptied and
release 1.3's chain started again at ``make signoff``, whose layout stages
were then up to date; the other two chains ran on.

Release 1.3 and the grade rebuilt
---------------------------------

Every DEF came out byte for byte as before: release 1.3's slice
``b5d5dd01``, base top ``bd9f6bd3`` and changed top ``fc7dd22e`` (run r19),
and the grade's slice ``54859c88`` and top ``979568f6`` (run r21)::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lc_top-eco1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lc_slice-g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top-g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``make signoff`` runs ended "every step passed", and the figures repeat
runs r19 and r21. The grade's top read 90% of control mutants where run r21
read 95%, over a new draw of mutants (limit 70%).

The base
--------

The base's slice is ``05e38440`` and its top ``8b825b4b``, the same bytes
as the last trial of run r22::

    SIGNOFF PASS lc_slice-sp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lc_top-sp (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

The open item is the one gate-level run that run r22 traced to the
power-up write into the target memory (Design review, row S6)::

    fail synth/test=stale_memory,...: fails from seed1: BENCH FAIL (2 errors),
    after: ERROR 32777.713 ns (core cycle 34833): stale target of pair 104: target rejected, expected accepted

The own checks of ``make signoff VARIANT=sp`` all passed: scan shift of 2
and 13 chains (2,249 and 14,174 scan flops, spare flops included),
four-state reset, SLVT share, floorplan (53.7% at the slice's floorplan,
channels 11.66 and 11.34 um), flat timing, clock arrivals, spread drop,
correlation, the margins' derivation and the stage margins, the layer RC
check (every value in use within 5% of a new fit of the base's layouts),
the proof of the synthesized top against release 1.3's RTL and the spare
plan::

    Verdict: EQUIVALENT (exit 0): ... mode reset, with registers free ...
    PASS spares of lc_slice: every kind within 20 um of every register, 248 spare cells
    PASS spares of lc_top: every kind within 20 um of every register, reserve met, 635 spare cells
    setup  WNS      28.6 ps  TNS         0.0 ps     (flat, SS)
    hold   WNS       7.6 ps  TNS         0.0 ps     (flat, FF)

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice, 1.3 / base
     - lc_top, 1.3 / base
   * - setup slack, func, SS
     - +30.6 / +37.2 ps
     - +30.0 / +28.6 ps
   * - hold slack, func, FF
     - +8.5 / +7.6 ps
     - +8.5 / +7.7 ps
   * - setup slack, shift, SS
     - +4,405 / +4,416 ps
     - +643 / +666 ps
   * - flat timing, setup SS / hold FF
     -
     - +30.0 / +8.5 and +28.6 / +7.6 ps
   * - SLVT share, synthesized / final
     - 6.3% / 9.3% and 6.3% / 9.5%
     - 6.0% / 4.7% and 7.8% / 2.0%
   * - cells synthesized / placed
     - 12,161 / 13,351 and 12,161 / 13,572
     - 20,118 / 31,330 and 20,175 / 32,109
   * - spare cells by kind
     -
       15 of each of the 14 gate kinds, 15 tie-high, 19 tie-low, 4 flops
     - 30 of each gate kind in the cover clusters, and in the reserve 58
       OR2, 29 NOR2, 6 AND5, 6 AND2, 2 AND4 and 4 INV; 35 tie-high,
       55 tie-low, 20 flops; 16 revision twins
   * - cell area, placed
     - 2,062.4 / 2,095.0 um2
     - 4,544.1 / 4,522.9 um2
   * - wire length
     - 66,406 / 66,846 um
     - 359,093 / 359,903 um
   * - power on the workload, TT
     - 19.9 / 20.0 mW
     - 111.2 / 110.6 mW, slices included
   * - drop, VDD / VSS, sign-off
     - 0.143 / 0.151% and 0.164 / 0.161% (limit 0.3%)
     - 1.256 / 1.153% and 1.258 / 1.151% (limit 1.7%)
   * - global route against sign-off, mean / 95th percentile
     - 1.9 / 4.1 and 2.3 / 4.3 ps
     - 3.1 / 8.6 (1.2's top) and 9.3 / 14.1 ps
   * - setup margins, placement / clock tree / global route / detailed route
     - 10 / 10 / 5 / 10 ps at both
     - 5 / 5 / 5 / 20 and 10 / 25 / 5 / 15 ps
   * - hold margins, same stages
     - 10 / 10 / 10 / 5 ps at both
     - 10 / 10 / 10 / 5 ps at both
   * - ``clk_core`` arrival spread over all registers, SS / FF
     - 8.5 / 7.5 and 10.3 / 10.1 ps
     - 26.6 / 12.7 and 28.2 / 15.8 ps

Release 1.3's top column is release 1.2's top where the figure is the
layout's (margins, correlation), as in run r21. The base's margin
derivation against its own correlation (ps, p95 of the optimism and the
rule, with the margin in use):

.. list-table::
   :header-rows: 1

   * - step, setup
     - lc_slice: p95, rule, in use
     - lc_top: p95, rule, in use
   * - placement (estimate rule)
     - +2.5, 5, 10
     - +7.4, 10, 10
   * - clock tree
     - +3.8, 5, 10
     - +21.4, 25, 25
   * - global route
     - +4.2, 5, 5
     - +4.6, 5, 5
   * - detailed route
     - +7.4, 10, 10
     - +11.3, 15, 15

The change
----------

``make eco-count-saturate VARIANT=sp`` took 46 s::

    spares mapped: 80 gates in 6 clusters, farthest 8.5 um of 20; 4 and2, 1 and4, 4 and5, 2 inv, 23 nor2, 46 or2
    Route alone: 177 nets routed whole, 5 with a branch, 33236 held, 41 of them under a non-default rule
    changed paths, setup at SS: 122 endpoints, worst 272.3 ps, margin 15.0 ps
    changed paths, hold at FF: 122 endpoints, worst 16.5 ps, margin 5.0 ps
    cells: 83674 in the final layout, 0 added, 0 moved, resized or removed
    nets rerouted: 182 (80 new, 0 removed, 102 of the base)
    layers changed (routing lines added or taken off): M1 551, M2 2435, M3 2012, M4 505, V1 551, V2 924, V3 331

The changed top is ``c55abfea``::

    SIGNOFF PASS lc_top-eco2: 31 passed; not applicable: antenna, rebuilt, record
    eco count_saturate checks: every check passed

Sign-off's ``frozen`` check found 0 changes in each of ports, pins, pin
order, outline, placement, base layers, clock tree, M5 to M9 and V4 to V8;
its goals read 0 cells added, removed, moved and resized and 182 nets
rerouted (at most 300); ``equiv`` proved 5,166 registers, 702 outputs and
794 macro inputs equal to the synthesized changed RTL; and all 14 planted
faults of the change were caught. Setup and hold of the whole top are the
base's (+28.6 and +7.7 ps), the power 110.6 mW and the drop the base's.
``eco/count_saturate/README.rst`` holds the mapping by cluster.

Hand-offs and release runs
--------------------------

Every hand-off passed ``make check-handoff``, and the comparisons passed::

    PASS hand-off of release 1.3
    PASS hand-off of g1125: LEFs and pin orders of both levels equal release 1.3's
    PASS hand-off of sp: LEFs and pin orders of both levels equal release 1.3's

but one: ``make eco-count-saturate-check-handoff VARIANT=sp`` failed in the
run on the changed top's LEF alone::

    FAIL changed: lc_top/lc_top.lef from the base

The changed top is read back from DEF, which lists the supply pins first,
so its abstract lists ``VDD`` and ``VSS`` before the signal pins; its 1,479
PIN blocks and every other line are the base's. Commit 805bc7f lets the
comparison take LEFs by content (``scripts/handoff_same.py --lef``, seen to
fail on a moved rectangle, a missing pin and a changed obstruction), and the
check of commit 9591616, run on a second clone with ``build`` linked to run
r23's build folder, passed on run r23's views::

    PASS unchanged but for the order of its 1479 PIN blocks: lc_top/lc_top.lef from the base
    PASS unchanged but for the order of its 1479 PIN blocks: lc_top/lc_top.lef from release 1.3
    PASS hand-off of release 1.5 with count_saturate

Each hand-off manifest records its files with the tree listed as ``dirty:
runs/signoff.csv (figures of sign-off runs with --record)``, since the base's
``--record`` runs had written their rows by then; no other file differed
from the commit.

With ``--release``::

    SIGNOFF PASS lc_slice: 29 passed
    SIGNOFF PASS lc_top: 30 passed
    SIGNOFF PASS lc_top-eco1: 32 passed
    SIGNOFF PASS lc_slice-g1125: 29 passed
    SIGNOFF PASS lc_top-g1125: 30 passed
    SIGNOFF PASS lc_slice-sp: 29 passed
    SIGNOFF FAIL lc_top-sp (not signed off): 29 passed; failed: gatesim
    SIGNOFF PASS lc_top-eco2: 32 passed; not applicable: antenna, rebuilt

``lc_top-sp`` fails at ``--release`` because a release allows no open item;
its one failing item is the pending gate-level run above.

The twelve ``--seed`` DRC draws, seeds 51 to 54 at each level of the base
and on the changed top, all passed: each ran the deck on 36 of the slice's
63 windows or 84 of the top's 420, in 492 to 770 s for the slice and 1,392
to 1,585 s for the top with ten draws at once. Reports name no windows, so
how many windows the draws took together is not known.

Not run or not checked
----------------------

- The wrap of a count in the cycle of a clear, on release 1.3 and the base.
- A change that uses a spare flop.
- DRC on the windows that no draw took.
