Closing run of both levels, with the slice's new views
=======================================================

The closing run rebuilt both levels from a clean clone of commit 6c1ad81
with an empty build folder and an empty home folder. That commit times the
slice's views from sign-off's extraction and takes the slice's scan enable
between 2% and 70% of the period (run r14). The run signed both levels off
with the locked limits, then built and checked the hand-off::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
    make handoff
    make check-handoff

``make signoff`` took 24 min 15 s on 8 router threads and ended with "make
signoff: every step passed". Both sign-off runs wrote their figures to
``runs/signoff.csv``, and ``signoff/pending`` is empty::

    SIGNOFF PASS lc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The run was
made with ``--record`` because the top's setup slack moved from +38.8 to
+70.9 ps, outside the record's 2% of the period.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - setup slack, func, SS / TT / FF (ps)
     - +48.0 / +99.1 / +126.6
     - +70.9 / +161.7 / +211.3
   * - hold slack, func, SS / TT / FF (ps)
     - +29.3 / +21.1 / +12.4
     - +28.1 / +19.2 / +10.7
   * - setup slack, shift, SS (ps)
     - +4,435
     - +680
   * - clk_core mean arrival at SS, skew, clock slew (ps)
     - 143.7, 10.6, 42.5
     - 266.7, 9.8, 33.5
   * - static drop, VDD / VSS
     - 0.154% / 0.157% (share 0.3%)
     - 1.261% / 1.153% (share 1.7%)
   * - power on the workload, TT
     - 20.0 mW
     - 111.2 mW, slices included
   * - synthesized cells (ceiling)
     - 12,194 (24,400)
     - 20,128 (40,400)
   * - placed cells
     - 13,740
     - 33,391 (88,351 with four slices)
   * - die area (goal)
     - 5,640.7 um2 (5,641)
     - 40,519.8 um2 (40,520)
   * - line and branch coverage
     - 99.1% and 98.5%
     - 99.6% and 99.2%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0

Against run r12 the slice has 341 more placed cells, and its SLVT share
rose from 4.1% to 12.1%. The
top's worst setup path is no longer ``scan_en`` into the slices.

Own checks
----------

Every own check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - lc_slice
     - lc_top
   * - scan shift through every chain of the final netlist
     - 2 chains, 2,245 flops
     - 13 chains, 14,138 flops
   * - four-state reset
     - pass
     - pass
   * - SLVT share of placed cells (at most 28%)
     - 12.12%
     - 3.83%
   * - floorplan and channels (at most 12 um)
     - 53.7% at the floorplan
     - channels 11.66 and 11.34 um
   * - flat timing, both netlists and SPEFs
     - 
     - setup +51.9 ps (SS), hold +10.7 ps (FF)
   * - clk_core arrival spread, all registers
     - 8.1 ps (SS), 11.6 ps (FF)
     - 25.3 ps (SS), 15.4 ps (FF)
   * - drop with the slices' current spread (own check, 1.7%)
     - 
     - 0.612% VDD, 0.668% VSS
   * - correlation, 1,000 worst clk_core endpoints: mean and 95th percentile (15 and 35 ps)
     - 2.0 and 4.0 ps
     - 10.1 and 15.2 ps

Flat timing is 19 ps below the top's own +70.9 ps at SS because its worst
path lies inside a slice, whose own sign-off reads +48.0 ps. At FF the paths
into the slices keep +17.9 ps of hold::

    Flat timing of lc_top at FF with u_slice0, u_slice1, u_slice2, u_slice3 in place
    setup  WNS     213.5 ps  TNS         0.0 ps
    hold   WNS      10.7 ps  TNS         0.0 ps
    worst path into the slices    setup     213.5 ps  hold      17.9 ps
    worst path out of the slices  setup     259.9 ps  hold      39.3 ps

The top's correlation moved from 4.0 and 10.5 ps (run r12) to 10.1 and 15.2
ps, with global route now 10 ps pessimistic on average. It stays within its
limits::

    Correlation of lc_top: global-route against signed-off setup slack, func mode at SS
    endpoints compared      1000 of 12973 (the 1000 worst by signed-off slack)
    signed-off slack range  70.9 to 136.8 ps
    mean |difference|       10.1 ps (limit 15 ps)
    95th percentile         15.2 ps (nearest rank, limit 35 ps)
    mean difference         -10.0 ps (global route minus signed-off)
    largest difference      -43.3 ps at imp1_i[2]

Stage margins (ps), every one met:

.. list-table::
   :header-rows: 1

   * - stage
     - margin setup / hold
     - lc_slice setup SS, hold SS / FF
     - lc_top setup SS, hold SS / FF
   * - placement
     - 0 / 0
     - +16.1, +6.1
     - +92.0, +21.5
   * - clock tree (12_clock_repair)
     - 30 / 15
     - +45.7, +27.2 / +15.0
     - +56.1, +27.4 / +16.0
   * - global route (14_route_repair)
     - 20 / 10
     - +49.3, +27.8 / +13.7
     - +54.0, +27.1 / +14.7
   * - detailed route (17_final)
     - 10 / 6
     - +46.9, +24.5 / +13.6
     - +67.1, +27.2 / +13.3

The top's clock-tree repair again needed its second round (14.91 ps at FF
after the first, 16.00 ps after the second). The ECO stage found nothing to
repair at either level.

Hand-off
--------

``make handoff`` took 3 min 57 s and ``make check-handoff`` 6 min 52 s.
Every check passed, the slice's timing views at all three corners among
them::

    PASS timing view of lc_slice at SS
    PASS timing view of lc_slice at TT
    PASS timing view of lc_slice at FF
    PASS check-handoff

``make handoff`` now extracts the signed-off layouts itself for the
baseline. Against that extraction the layer RC in use, fitted in run r08
before the top's M6 and M8 strap pairs of run r11, keeps its overall error
(22.2% in capacitance, 0.4% in resistance, as a new fit would give), but its
M6 capacitance is 32% above a new fit's (0.2057 against 0.1555 fF/um), and
nets that run mostly on M6 read 40.6% of error against 20.2%::

    layer   nets  R platform   R in use  C platform   C in use    R refit    C refit main nets  R resid  C resid R resid refit C resid refit C resid platform
    M6      3917  1.1862e-02 1.1872e-02  1.7615e-01 2.0566e-01 1.1873e-02 1.5553e-01      2044     0.0%    40.6%          0.0%         20.2%            27.0%

The values were not fitted again, since a new fit changes every estimate and
the correlation passes with these.

Not checked
-----------

- The DRC draws with ``--seed`` of run r12 were on the earlier layouts; the
  draws on these layouts are in the release run's record (run r16).
- The SRAMs have typical-only timing views and no layout, so their paths,
  their power and the drop are estimates.
