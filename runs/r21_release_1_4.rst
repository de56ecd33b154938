Release 1.4: release 1.3 and its 1.125 GHz grade
================================================

Release 1.4 is release 1.3 at 1.0625 GHz and its speed grade ``g1125``
with ``clk_core`` at 888.888 ps, both from release 1.3's RTL and bench. Run
r21 built and signed off both grades on a clean clone of commit ec33f85,
with ``build`` a link to an empty folder and ``HOME`` an empty folder, on
8 router threads. How the grade's settings were found is in run r20.

Commands
--------

Release 1.3 first, then the grade beside release 1.3's hand-offs and
release runs::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8                   (1,051 s)
    make eco-count-clear PNR_THREADS=8                                  (115 s)
    make eco-count-clear-signoff SIGNOFF_FLAGS=--record                 (749 s)
    make signoff GRADE=g1125 SIGNOFF_FLAGS=--record PNR_THREADS=8       (1,176 s)
    make handoff                                                        (156 s)
    make check-handoff                                                  (377 s)
    make eco-count-clear-handoff                                        (162 s)
    make eco-count-clear-check-handoff                                  (276 s)
    make handoff GRADE=g1125                                            (180 s)
    make check-handoff GRADE=g1125                                      (353 s)
    make grade-compare-handoff GRADE=g1125                              (1 s)
    signoff run signoff/lc_slice.toml -D build=build --release ...      (192 s)
    signoff run signoff/lc_top.toml -D build=build --release ...        (398 s)
    signoff run signoff/lc_top.eco1.toml -D build=build -D eco_build=build/eco/count_clear --release ...   (526 s)
    signoff run signoff/lc_slice-g1125.toml -D build=build/g1125 --release ...   (183 s)
    signoff run signoff/lc_top-g1125.toml -D build=build/g1125 --release ...     (444 s)
    signoff run signoff/LEVEL-g1125.toml -D build=build/g1125 --only drc --seed N ...   (N = 51 to 54)
    make check-vt-share
    make check-vt-share GRADE=g1125

Every step passed. Both ``make signoff`` runs ended "make signoff: every
step passed". The grade's chain ran while release 1.3's hand-offs were
built, so its ``--record`` rows were written into ``runs/signoff.csv``
while ``make eco-count-clear-handoff`` made its manifest, which reads the
tree as dirty (one changed file). The rows are committed with this record.

Release 1.3 rebuilt
-------------------

Both base DEFs and the changed top's DEF are byte for byte run r19's
(slice ``b5d5dd01``, base top ``bd9f6bd3``, changed top ``fc7dd22e``), and
every figure of release 1.3's sign-off repeats run r19's. Flat timing,
clock arrivals and the SLVT share of the changed top ran from ``make
eco-count-clear-signoff`` for the first time::

    setup  WNS      30.0 ps  TNS         0.0 ps     (flat, SS)
    hold   WNS       8.5 ps  TNS         0.0 ps     (flat, FF)
    clk_core   all_registers       12998    259.3    269.1    285.9     26.6   (SS)
    lc_top, lc_top.def: PASS SLVT 1463 of 31330 cells, 4.67% against a cap of 28%
    eco count_clear checks: every check passed

The grade
---------

The grade's final DEFs equal those of the last build of run r20 (slice
``54859c88``, top ``979568f6``). Sign-off::

    SIGNOFF PASS lc_slice-g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top-g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of ``make signoff GRADE=g1125`` all passed: scan shift of
2 and 13 chains, four-state reset on the RTL and the synthesized netlists,
SLVT share, floorplan (slice 54.2% at the floorplan, channels 11.66 and
11.34 um), flat timing, clock arrivals, the spread drop (0.630% VDD,
0.726% VSS), correlation, the margins' derivation, the stage margins, and
the layer RC check, which found every value in use within 1.7% of a new fit
of the grade's layouts (M2 and M7 capacitance), so the technology's fit
stays.

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice, 1.3 / g1125
     - lc_top, 1.3 / g1125
   * - setup slack, func, SS
     - +30.6 / +26.5 ps
     - +30.0 / +48.8 ps
   * - hold slack, func, FF
     - +8.5 / +8.7 ps
     - +8.5 / +9.0 ps
   * - setup slack, shift, SS
     - +4,405 / +4,422 ps
     - +643 / +623 ps
   * - flat timing, setup SS / hold FF
     - 
     - +30.0 / +8.5 and +26.5 / +8.7 ps
   * - SLVT share, placed / final
     - 10.3% / 9.3% and 10.3% / 12.2%
     - 6.5% / 4.7% and 6.3% / 4.5%
   * - cells synthesized / placed
     - 12,161 / 13,351 and 12,468 / 13,748
     - 20,118 / 31,330 and 20,237 / 31,605
   * - cell area, placed
     - 2,062.4 / 2,106.9 um2
     - 4,544.1 / 4,551.2 um2
   * - wire length
     - 66,406 / 66,914 um
     - 359,093 / 361,312 um
   * - power on the workload, TT
     - 19.9 / 20.8 mW
     - 111.2 / 115.5 mW
   * - drop VDD / VSS, sign-off
     - 0.143 / 0.151% and 0.165 / 0.191%
     - 1.256 / 1.153% and 1.312 / 1.201%
   * - global route against sign-off, mean / 95th percentile
     - 1.9 / 4.1 and 1.8 / 3.9 ps
     - 3.1 / 8.6 (1.2's top) and 7.6 / 12.3 ps
   * - setup margins, placement / clock tree / global route / detailed route
     - 10 / 10 / 5 / 10 ps at both
     - 5 / 5 / 5 / 20 and 10 / 10 / 5 / 20 ps
   * - hold margins, same stages
     - 10 / 10 / 10 / 5 ps at both
     - 10 / 10 / 10 / 5 ps at both
   * - ``clk_core`` arrival spread, all registers, SS / FF
     - 8.5 / 7.5 and 8.8 / 9.0 ps
     - 26.6 / 12.7 and 28.5 / 18.2 ps

The top's setup slack at the grade is higher than release 1.3's, because
the grade's top was placed and routed again from its own synthesis with its
own margins, while release 1.3's top is release 1.2's layout. The flat
timing's setup at SS is the grade's slice's own worst path.

The grade's margins were derived from this run's own figures by the rule
and stand in its band (``make margins-derived``)::

    placement     setup SS     final_ideal  1000      3.8     9.0    -2.5    +5.1   +10.8    10     10
    clock_tree    setup SS     final        1000      3.2     7.2    -1.9    +3.4   +12.7     5     10
    global_route  setup SS     final        1000      7.6    12.3    -7.3    +1.2    +4.6     5      5
    detail_route  setup SS     final        1000     11.2    15.1    +9.5   +15.0   +16.5    20     20

Hand-off of the grade
---------------------

``make check-handoff GRADE=g1125`` passed. ``make grade-compare-handoff``::

    PASS unchanged: lc_slice/lc_slice.lef of g1125 against 1.3
    PASS unchanged: lc_slice/lc_slice_pins.csv of g1125 against 1.3
    PASS unchanged: lc_top/lc_top.lef of g1125 against 1.3
    PASS unchanged: lc_top/lc_top_pins.csv of g1125 against 1.3
    PASS hand-off of g1125: LEFs and pin orders of both levels equal release 1.3's

Every other view of both levels differs from release 1.3's: GDS, both
netlists, SPEF and Liberty at SS, TT and FF, and the SDCs of both modes.

DRC draws
---------

Each draw with ``--seed`` 51 to 54 passed at both levels of the grade, on
36 of the slice's 63 windows and 84 of the top's 420 windows each::

    PASS  drc          3 of 3 items passed, 104 s      (lc_slice-g1125, seed 51)
    PASS  drc          3 of 3 items passed, 264 s      (lc_top-g1125, seed 51)

and likewise for seeds 52 to 54 (100 to 163 s at the slice, 244 to 373 s at
the top). The grade's full sign-off runs drew their own default windows as
well.

Not run or open
---------------

- The ECO demonstrations were not run again; their inputs did not change.
- The DRC draws of release 1.3 were not repeated; its layouts are run
  r19's.
- The reports of the DRC draws do not name their windows, so the windows
  checked by all draws together are not known.
