Closing run of both levels
==========================

The closing run rebuilt both levels from a clean clone of commit da175f1
with an empty build folder, and signed them off with the locked limits as
they stand since RTL freeze (clk_core 0.941176 ns, drop shares 0.3% and
1.7%, cell ceilings of 24,400 and 40,400, the frozen outlines as area
goals)::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8

It took 21 min 3 s on 8 router threads and ended with "make signoff: every
step passed". Both sign-off runs wrote their figures to
``runs/signoff.csv``, and ``signoff/pending`` is empty::

    SIGNOFF PASS lc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The top's
``levels`` check ran and passed, since the slice is named as a hardened
block with its GDS.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - setup slack, func, SS / TT / FF (ps)
     - +45.6 / +134.1 / +164.4
     - +38.8 / +141.5 / +188.6
   * - hold slack, func, SS / TT / FF (ps)
     - +27.1 / +15.5 / +10.6
     - +33.1 / +22.3 / +13.2
   * - setup slack, shift, SS (ps)
     - +4,417
     - +710
   * - clock latency, skew, slew at TT (ps)
     - 144.5, 12.9, 44.5
     - 257.0, 12.6, 36.0
   * - static drop, VDD / VSS
     - 0.136% / 0.131% (share 0.3%)
     - 1.261% / 1.152% (share 1.7%)
   * - power on the workload, TT
     - 20.0 mW
     - 111.4 mW, slices included
   * - synthesized cells (ceiling)
     - 12,194 (24,400)
     - 20,128 (40,400)
   * - placed cells
     - 13,399
     - 32,880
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

The setup slack of the slice fell from +59.7 to +45.6 ps against the record
of run r07, outside the record's 2% of the period, since the slice was
rebuilt with the ECO stage and the repair rounds of commit 3c3ba93; the
run was made with ``--record`` for that reason. Timing of both levels is
met at every corner and mode.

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
     - 4.14%
     - 4.76%
   * - floorplan and channels (at most 12 um)
     - 53.7% at the floorplan
     - channels 11.66 and 11.34 um
   * - flat timing, both netlists and SPEFs
     - 
     - setup +38.8 ps (SS), hold +10.6 ps (FF)
   * - clk_core arrival spread, all registers
     - 11.8 ps (SS), 14.3 ps (FF)
     - 23.2 ps (SS), 18.9 ps (FF)
   * - drop with the slices' current spread (own check, 1.7%)
     - 
     - 0.594% VDD, 0.666% VSS
   * - correlation, 1,000 worst clk_core endpoints: mean and 95th percentile (15 and 35 ps)
     - 3.6 and 8.1 ps
     - 4.0 and 10.5 ps

Correlation of global route with sign-off::

    Correlation of lc_top: global-route against signed-off setup slack, func mode at SS
    endpoints compared      1000 of 12973 (the 1000 worst by signed-off slack)
    signed-off slack range  38.8 to 133.4 ps
    mean |difference|       4.0 ps (limit 15 ps)
    95th percentile         10.5 ps (nearest rank, limit 35 ps)
    mean difference         -3.7 ps (global route minus signed-off)
    largest difference      -41.2 ps at imp1_q[15]

Stage margins (ps), every one met:

.. list-table::
   :header-rows: 1

   * - stage
     - margin setup / hold
     - lc_slice setup SS, hold SS / FF
     - lc_top setup SS, hold SS / FF
   * - placement
     - 0 / 0
     - as placed, met
     - +35.6, +19.1
   * - clock tree (12_clock_repair)
     - 30 / 15
     - +46.0, +29.1 / +15.0
     - +33.8, +37.0 / +16.0
   * - global route (14_route_repair)
     - 20 / 10
     - +45.6, +26.8 / +13.5
     - +35.1, +36.6 / +14.5
   * - detailed route (17_final)
     - 10 / 6
     - +43.7, +26.2 / +12.4
     - +33.7, +32.9 / +14.5

The top's clock-tree repair needed its second round: the first aimed at 15
ps and read 14.71 ps at FF after legalization, and the second, aimed 1 ps
higher, read 16.00 ps::

    hold repair round 1: target 15.0 ps, worst hold 14.71 ps after legalization
    hold repair round 2: target 16.0 ps, worst hold 16.00 ps after legalization

The ECO stage found nothing to repair at either level and left both layouts
as they came.

DRC coverage
------------

Sign-off checks a draw of 10 um windows at each level: 36 of the slice's 63
and 84 of the top's 420. Four further draws were run at this commit with
``--seed``, each ``--only drc`` with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - seed
     - lc_slice
     - lc_top
   * - default draw
     - pass (36 of 63 windows)
     - pass (84 of 420 windows)
   * - 11
     - pass
     - pass
   * - 12
     - pass
     - pass
   * - 13
     - pass
     - pass
   * - 14
     - pass
     - pass

Each draw ran on 36 of the slice's 63 windows and on 84 of the top's 420,
with the seeds given to ``--seed``::

    signoff run signoff/lc_top.toml --only drc --seed 11 --out build/signoff/drc-seed11-lc_top
    PASS  drc          3 of 3 items passed, 1300 s

Sign-off's report gives the count of windows but does not name them, so
the union of the five draws is not known from the reports. Five draws of 84
can cover at most 420 of the top's windows, all of them only if no two
draws shared one, so some windows of each level may be unchecked.

Not checked
-----------

- The SRAMs have typical-only timing views and no layout, so their paths,
  their power and the drop are estimates.
- The windows that no draw took are not checked for DRC.
