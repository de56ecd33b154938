ECO stage after fill
====================

Both levels now end their layout with stage ``17_eco`` (``flow/eco.tcl``),
and the final database, GDS, extraction and views are made from its output.
The stage times the filled layout on the fill stage's extraction, setup at
SS and hold at SS and FF. Where setup slack is under 10 ps, hold slack under
6 ps at either corner, or a slew, capacitance or fanout limit is broken, it
repairs by sizing and buffers only. Cells that the repair merely moved go
back to their places, the new and resized cells are legalized with every
other cell locked, and the nets whose pins changed lose their wires and are
routed again incrementally. Fill is taken out for the repair and put back
after the route, which gives the same fill cells, names included, wherever a
gap did not change. The stage then extracts again and reports. With nothing
to repair it writes the database exactly as it came.

The stage report gives the usual figures against the margins of ``eco``
(``setup_margin(eco)`` and ``hold_margin(eco)``, the detailed route's 10 and
6 ps) and then what changed, with zero counts written out.

Normal flow
-----------

Both levels were built with the ECO stage at commit 3c3ba93 in a build folder
of their own. Neither had anything to repair, and each ``17_eco.def`` and
``17_eco.v`` is byte for byte the ``16_fill`` one.

::

    Stage 17_eco of lc_slice, margins of eco
    eco cells added 0  resized 0  removed 0  moved back 0  nets rerouted 0
    eco before  setup SS 43.7 ps  hold SS 26.2 ps  hold FF 12.4 ps  slew 0  cap 0  fanout 0

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold SS / FF (ps)
     - changes
     - stage time
   * - lc_slice
     - +43.7
     - +26.2 / +12.4
     - none
     - 2 s
   * - lc_top
     - +55.9
     - +36.3 / +12.6
     - none
     - 3 s

The stage-margin check still reads the detailed route's figures from
``17_final`` and passes at both levels.

Demonstration on the slice
--------------------------

The routed slice meets every bar, so the repair was shown on a copy of it
that misses hold. Taking out the route stage's hold repair alone is not
enough, because hold at FF already reads +13.1 ps after global route, above
that stage's margin of 10 ps, so the route stage has little to repair. The
copy therefore leaves out hold repair at both the clock-tree and the route
stage. ``make eco-demo`` builds it in ``build/eco-demo`` from a copy of
``flow/`` with both ``repair_timing -hold`` lines deleted, and then runs the
sign-off variant on it.

Synthesis to GDS took 25 s, of which the ECO stage took 4.5 s. The filled
layout missed hold by 18.3 ps at FF, and sign-off's slack check on its DEF
failed at every corner and mode::

    fail hold/func/SS: -0.026264 ns (at least 0), lnk_q[4] to u_input.sample_q[4]$_DFF_P_/D; 47 of 6857 endpoints miss, by 1.035 ns in all
    fail hold/func/FF: -0.019253 ns (at least 0), cfg_decim[0] to u_tap.decimation_e0[0]$_DFF_P_/D; 49 of 6857 endpoints miss, by 0.7992 ns in all

The ECO stage repaired it with 436 buffers and one resized buffer, put six
cells back that the repair had moved, and rerouted 687 nets. The route and
the check after fill report no violation and no overflow.

::

    Stage 17_eco of lc_slice, margins of eco
    setup SS  WNS     47.9 ps  TNS        0.0 ps  margin  10.0 ps  MET
    hold  SS  WNS     27.0 ps  TNS        0.0 ps  margin   6.0 ps  MET
    hold  FF  WNS     11.2 ps  TNS        0.0 ps  margin   6.0 ps  MET
    overflow 0  drc 0
    cells 13210  macros 3  utilization 58.6%
    eco cells added 436  resized 1  removed 0  moved back 6  nets rerouted 687
    eco fill removed 13562  placed 13426
    eco before  setup SS 47.9 ps  hold SS -25.8 ps  hold FF -18.3 ps  slew 0  cap 0  fanout 0
    eco after   setup SS 47.9 ps  hold SS 27.0 ps  hold FF 11.2 ps  slew 0  cap 0  fanout 0
    eco added 323 BUFx2_ASAP7_75t_L
    eco added 113 BUFx4_ASAP7_75t_L
    eco resized 1 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (``16_fill``)
     - after the ECO (final)
   * - setup slack, func, SS, stage / sign-off (ps)
     - +47.9 / +49.6
     - +47.9 / +49.6
   * - hold slack, func, SS, stage / sign-off (ps)
     - -25.8 / -26.3
     - +27.0 / +25.6
   * - hold slack, func, TT, sign-off (ps)
     - -21.1
     - +17.4
   * - hold slack, func, FF, stage / sign-off (ps)
     - -18.3 / -19.3
     - +11.2 / +9.3
   * - endpoints missing hold at FF, sign-off
     - 49 of 6,857
     - 0
   * - placed cells, utilization
     - 12,774, 58.0%
     - 13,210, 58.6%
   * - router violations, overflow
     - 0, 0
     - 0, 0

Sign-off of the repaired slice
------------------------------

``signoff/lc_slice.eco.toml`` judges the demonstration build. It includes the
slice's locked limits, names the build's netlist, DEF and GDS through its
``eco_build`` variable, and freezes logic, pins and outline against the
``16_fill`` DEF. Its own goal is that the ECO removes no cell. The whole run
took 3 min 29 s::

    signoff run signoff/lc_slice.eco.toml -D eco_build=build/eco-demo --out build/signoff/lc_slice-eco

A first run failed only on the record check, which had no row for the new
name. Run once more with ``--record``, which wrote the variant's figures to
``runs/signoff.csv``, it passed every check::

    PASS  frozen       3 of 3 items passed, 48 s
    PASS  slack        36 of 36 items passed, 40 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - frozen item or figure
     - value
   * - logic, pins, outline
     - 0 changes each
   * - cells_added
     - 436
   * - cells_resized
     - 1
   * - cells_removed
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 691

Sign-off counts 691 rerouted nets against the stage's 687, since the
incremental route also moved parts of the wires of neighbouring nets. Fill
cells are not counted as added or removed.

Not met or not checked
----------------------

- The variant's figures in ``runs/signoff.csv`` are those of the
  demonstration, not a baseline of the design. Later runs of
  ``make eco-demo`` compare against them.
- The demonstration covers hold only. Setup and electrical repair in the
  stage ran on no layout, since no build missed them.
- The second route after a stop on a pin without access point (DRT-1231)
  never ran.
- On the top the repair path ran once by hand, with the hold margin raised
  to 15 ps against +12.6 ps at FF. It added 2,100 buffers and routed clean
  in 9 s, but hold at FF read only +13.2 ps after extraction. The repair
  times its new nets without wires, so one round can fall short of its
  margin, and the stage reports that as MISSED rather than repeating.
- No sign-off run was made of either level of the normal flow. Their final
  layouts equal the ``16_fill`` ones, which the ECO stage did not change.
