Release 1.2: closing and release run
====================================

The release run rebuilt both levels from a clean clone of commit 2a3a4e8
with an empty build folder and an empty home folder, on 8 router threads.
That commit holds the layer RC and stage margins of run r17's fixed point.
In one clone it ran::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
    make handoff
    make check-handoff
    signoff run signoff/lc_slice.toml -D build=build --release --out build/signoff/release-lc_slice
    signoff run signoff/lc_top.toml -D build=build --release --out build/signoff/release-lc_top
    signoff run signoff/LEVEL.toml -D build=build --only drc --seed N --out build/signoff/drc-seedN-LEVEL
    make correlation-split-lc_slice correlation-split-lc_top
    make eco-demo PNR_THREADS=8

and in a second clean clone, with the build folder elsewhere::

    ln -s /var/cache/any18-build alt
    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 BUILD=alt

The release took three attempts, each on fresh clones:

- At 4cba52f, ``make signoff`` passed in the default folder, but the build
  with ``BUILD=/var/cache/any18-build`` failed the top's ``levels`` check
  ("no run of its own has judged this GDS"). Sign-off records the files
  that it judged by their path in the checkout and leaves out any outside
  it, so the slice's report held no digest of its GDS. Commit 9b08235
  names the slice's report in the top's ``[[macro]]`` entry, and
  ``make signoff`` now refuses a ``BUILD`` outside the checkout and asks for
  a link from inside.
- At 9b08235, ``make signoff`` and ``make handoff`` passed, and both levels
  passed ``--release``, but ``make check-handoff`` failed: the top's timing
  views were optimistic by up to 3.8 ps at 8 outputs at SS and 3 at TT
  (``imp2_i[11]``, ``imp0_q[7]``, ``reg_rdata[3]``), over the check's 2 ps.
  The clock tree's repair had moved 475 port buffers up to 18 um inward.
  Commit 2a3a4e8 keeps the top's port buffers from the later repairs (run
  r17, round 10), which brought the views within 0.65 ps.
- At 2a3a4e8, every step below passed. This is release 1.2.

``make signoff`` took 23 min 35 s on 8 router threads and ended with "make
signoff: every step passed". Both sign-off runs wrote their figures to
``runs/signoff.csv``, and ``signoff/pending`` is empty::

    SIGNOFF PASS lc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run was made with ``--record`` because the slack of both levels moved
outside the record's 2% of the period. It also rewrote
``signoff/lc_top.power.toml``, whose first line now names the layout within
its build folder; the feed points are unchanged.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - setup slack, func, SS / TT / FF (ps)
     - +30.6 / +87.7 / +116.0
     - +30.0 / +145.6 / +197.9
   * - hold slack, func, SS / TT / FF (ps)
     - +26.8 / +14.9 / +8.5
     - +22.8 / +12.9 / +8.5
   * - setup slack, shift, SS (ps)
     - +4,405
     - +643
   * - clk_core mean arrival at SS, skew, clock slew (ps)
     - 143.3, 7.1, 46.6
     - 258.9, 11.9, 34.7
   * - static drop, VDD / VSS
     - 0.143% / 0.151% (share 0.3%)
     - 1.256% / 1.153% (share 1.7%)
   * - power on the workload, TT
     - 19.9 mW
     - 111.2 mW, slices included
   * - synthesized cells
     - 12,161
     - 20,228 (68,849 in all)
   * - placed cells
     - 13,351
     - 31,231 (84,635 with four slices)
   * - line and branch coverage
     - 99.1% and 98.5%
     - 99.6% and 99.2%
   * - mutants caught, all and control
     - 100% and 95% (93.3% and 85% at ``--release``)
     - 100% and 95%

The own checks of ``make signoff`` all passed: scan shift through every
chain, four-state reset, SLVT share (9.3% and 4.6% of placed cells), the
floorplan, flat timing (+30.0 ps setup at SS, +8.5 ps hold at FF), clock
arrivals, the top's spread drop (0.591% and 0.743%), correlation, margin
derivation and stage margins.

Against run r15 (release 1.1)
-----------------------------

Setup at SS and hold at FF, in ps. "Placement" is the placed stage report
(run r15: setup from ``timing_placed.rpt``, hold from the stage slack
sessions, ideal clocks both). Correlation is the mean absolute difference
and its 95th percentile against sign-off on the 1,000 worst endpoints, for
setup (and for hold, in brackets).

.. list-table::
   :header-rows: 1

   * - item
     - lc_slice r15
     - lc_slice r18
     - lc_top r15
     - lc_top r18
   * - margins, placement (setup / hold)
     - 0 / 0
     - 10 / 10
     - 0 / 0
     - 5 / 10
   * - margins, clock tree
     - 30 / 15
     - 10 / 10
     - 30 / 15
     - 5 / 10
   * - margins, global route
     - 20 / 10
     - 5 / 10
     - 20 / 10
     - 5 / 10
   * - margins, detailed route and ECO
     - 10 / 6
     - 10 / 5
     - 10 / 6
     - 20 / 5
   * - slack, placement
     - +16.1 / -2.6
     - +46.6 / +10.1
     - +92.0 / -18.6
     - +25.3 / +10.1
   * - slack, clock tree (``12_clock_repair``)
     - +45.7 / +15.0
     - +30.9 / +10.1
     - +56.1 / +16.0
     - +29.8 / +10.0
   * - slack, global route (``14_route_repair``)
     - +49.3 / +13.7
     - +30.5 / +10.2
     - +54.0 / +14.7
     - +21.8 / +10.4
   * - slack, detailed route (``17_final``)
     - +46.9 / +13.6
     - +30.6 / +9.3
     - +67.1 / +13.3
     - +26.5 / +9.4
   * - slack, sign-off
     - +48.0 / +12.4
     - +30.6 / +8.5
     - +70.9 / +10.7
     - +30.0 / +8.5
   * - correlation, clock tree
     - 1.8, 3.8 (1.0, 2.6)
     - 1.3, 3.0 (1.0, 2.7)
     - 12.6, 17.5 (1.8, 4.8)
     - 7.1, 13.6 (1.0, 2.6)
   * - correlation, global route
     - 2.0, 4.0 (0.8, 2.3)
     - 1.9, 4.1 (1.0, 2.6)
     - 10.1, 15.2 (2.1, 6.3)
     - 3.1, 8.6 (1.1, 2.8)
   * - correlation, detailed route
     - 5.0, 7.4 (0.8, 1.8)
     - 5.1, 7.5 (0.9, 1.8)
     - 9.0, 12.5 (1.5, 3.3)
     - 8.5, 12.1 (1.0, 1.9)
   * - placed cells
     - 13,740
     - 13,351
     - 33,391
     - 31,231
   * - SLVT share of placed cells
     - 12.1%
     - 9.3%
     - 3.8%
     - 4.6%

Layer capacitance in fF/um, both levels fitted together. Run r15 used the
fit of run r08, and its difference is against a fit of its own layouts by
the method of that time (absolute error); release 1.2's is against a fit of
the release layouts by the method now in use (relative error). Resistance
agreed within 0.5% on every layer and cut in both runs.

.. list-table::
   :header-rows: 1

   * - layer
     - r15 in use
     - r15 against its fit
     - r18 in use
     - r18 new fit
     - r18 against its fit
     - r18 residual in use
   * - M2
     - 0.1572
     - -8.7%
     - 0.1560
     - 0.1567
     - -0.4%
     - 21.7%
   * - M3
     - 0.1465
     - -2.5%
     - 0.1425
     - 0.1421
     - +0.3%
     - 20.0%
   * - M4
     - 0.1541
     - -7.8%
     - 0.1516
     - 0.1495
     - +1.4%
     - 20.4%
   * - M5
     - 0.1699
     - -2.2%
     - 0.1476
     - 0.1461
     - +1.0%
     - 23.1%
   * - M6
     - 0.2057
     - +32.2%
     - 0.1433
     - 0.1452
     - -1.3%
     - 19.2%
   * - M7
     - 0.1595
     - -3.7%
     - 0.1789
     - 0.1786
     - +0.2%
     - 21.5%

This is the table that ``make handoff`` puts in the baseline
(``layer_rc/fit.txt``), where every value passed the 5% tolerance.

Global route against sign-off, split
------------------------------------

``make correlation-split-LEVEL`` on the 1,000 compared endpoints (ps, what
each part adds to global route minus signed-off):

.. list-table::
   :header-rows: 1

   * - 
     - slack
     - clock
     - cell
     - wire
   * - lc_slice, vias at zero (the estimate in use)
     - +1.3
     - -2.9
     - -4.8
     - +9.0
   * - lc_slice, with the fit's via resistance
     - -5.2
     - -4.2
     - -3.1
     - +2.1
   * - lc_top, vias at zero
     - -1.8
     - -3.5
     - -5.4
     - +7.2
   * - lc_top, with the fit's via resistance
     - -10.8
     - -5.4
     - -5.0
     - -0.5

Release 1.1's top read 10.0 ps pessimistic on the mean at global route;
release 1.2's reads 1.8 ps. What remains is the estimate's slower cells
(5 ps) and clock (3.5 ps) against wires 7 ps faster than extracted, most of
which is the vias' resistance that the estimate leaves at zero (7.7 ps of
the wire part at the top). The largest differences are at pins of the
slices: ``u_slice2/lnk_tag[5]`` reads 29.9 ps pessimistic, of which 24.7 ps
is cell delay and 10.2 ps clock, less 4.9 ps of faster wire, and
``u_slice3/scan_in[1]`` 19.2 ps.

Hand-off, release runs and DRC draws
------------------------------------

``make handoff`` took 3 min 17 s and listed 53 files in the manifest, which
records the tree as dirty by the two files that ``make signoff`` had
rewritten (``runs/signoff.csv`` and ``signoff/lc_top.power.toml``).
``make check-handoff`` passed every check: the signed-off files and layouts
of both levels, the abstracts, the pin pairs, the layer RC fit (every value
within 5%), the stand-alone constraints of both modes, and the timing views
at SS, TT and FF. The views lie within 1.31 ps optimistic and 15.4 ps
pessimistic of the layout at the slice, and within 0.65 ps optimistic and
0.92 ps pessimistic at the top.

Sign-off with ``--release`` passed at both levels, with the record check
passing against the rows just written::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At ``--release`` the slice's mutants are judged by the top's testbench
alone, since extra benches are left out there: 93.3% of all and 85% of
control mutants, with survivors 10, 27, 91, 93 and 95.

The four DRC draws (``--seed`` 31 to 34) passed at both levels, each on 36
of the slice's 63 windows and 84 of the top's 420. Their union was not
computed.

Build folder elsewhere
----------------------

A second clean clone of 2a3a4e8 built to GDS and signed off with
``BUILD=alt``, where ``alt`` is a link in the clone to
``/var/cache/any18-build``. ``make signoff`` ended with "make signoff:
every step passed" (32 min 39 s, beside the DRC draws and a CI trial), and
both levels read SIGNOFF PASS. Both final DEFs are byte for byte the
default build's, as are the figures of both sign-off runs (95 and 110
figures), the rows that ``--record`` wrote, the margin derivation and the
correlation. The slice's views came from sign-off's extraction in that
folder, and the top's ``levels`` check found the slice's run through the
report that its ``[[macro]]`` entry names.

ECO demonstration
-----------------

``make eco-demo`` in the release clone built the slice without hold repair
and repaired it in the ECO stage, but its sign-off failed the ``sdc``
check::

    fail input_delay/func: scan_en: [0.01882, 0.6588] ns against the mean clock arrival at SS (min at most 0, max at least 0.564706)

The demonstration's configuration carried its own copy of the slice's port
budgets, which had missed the scan-enable budget of release 1.1 (2% to 70%
of the period); the demonstration had not been run since. Commit b3d819d
moves the budgets into ``signoff/lc_slice.ports.toml``, which both
configurations include. On run r18's layouts the slice's ``sdc``, ``slack``
and ``constrained`` checks give the same verdicts and slack with it (setup
+30.6 ps, hold +8.5 ps). ``make eco-demo`` then passed in the working tree
(not on a clean clone): the filled layout missed hold by 17.1 ps at FF, the
ECO stage added 386 hold buffers, resized 11 cells and rerouted 640 nets,
the result read +10.8 ps of hold at FF, and its sign-off ended SIGNOFF PASS
(frozen check included, setup +36.6 ps, hold +8.6 ps). The demonstration
now builds the slice's LEF and Liberty in its own build folder, from
sign-off's extraction there.

Not run or not checked
----------------------

- DRC covers sampled windows: the run's own draw and four more at each
  level, whose union was not computed.
- The slice's own testbench counts in ``make signoff`` but not at
  ``--release``, where the slice reads 93.3% and 85% of mutants.
- The stage margins were derived and checked on this run's layouts only;
  their rule rests on the ten rounds of run r17.
- The ECO demonstration passed in the working tree after the fix, not on a
  clean clone of the release commit, whose own demonstration failed.
