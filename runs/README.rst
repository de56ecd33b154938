Runs
====

One row per run that reached a stage worth recording. Slack is at SS with the
specification's uncertainty and 5% derates; at placement the clocks are ideal
and the wires estimated. A record beside this file gives the cause and fix for
each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells / area
   * - :doc:`r01_first_synthesis`
     - e503fb0, d2e43a7
     - lc_slice
     - synthesis
     - +1 (estimate)
     - 
     - 
     - 
     - 12,169 / 2,829 um2
   * - :doc:`r01_first_synthesis`
     - d2e43a7
     - lc_top
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 20,159 / 5,776 um2
   * - :doc:`r02_first_placement`
     - 2fc2a21 with draft constraints
     - lc_slice
     - detailed placement
     - +24.0 / 0
     - +10.5
     - none (trial route, 96% peak)
     - 
     - 56.4% placed
   * - :doc:`r02_first_placement`
     - 2fc2a21 with draft constraints
     - lc_top
     - detailed placement
     - -93.4 / -471.3
     - +15.5
     - 0.5% of the die (trial route)
     - 
     - 31,800 placed cells
   * - :doc:`r03_port_budgets`
     - 991d584
     - lc_slice
     - detailed placement
     - +56.7 / 0
     - +10.7
     - 
     - 
     - 13,501 components, 57.8%
   * - :doc:`r03_port_budgets`
     - 991d584
     - lc_top
     - detailed placement
     - -8.8 / -191.4
     - +23.3
     - 
     - 
     - 34,845 components
   * - :doc:`r04_scan_enables`
     - this record's commit
     - lc_top
     - detailed placement
     - +9.6 / 0
     - +19.6
     - 
     - 
     - 
   * - :doc:`r05_slice_signoff`
     - 65223b1
     - lc_slice
     - sign-off
     - +57.1 / 0 (SS)
     - +6.2 (FF)
     - 0
     - 0
     - 13,428 placed cells, 58.9%
   * - :doc:`r06_top_route`
     - 265a2de
     - lc_top
     - global route, stopped
     - 
     - 
     - 2 gcell edges
     - 
     - 
   * - :doc:`r06_top_route`
     - 13fbbb0
     - lc_top
     - final
     - +36.4 / 0
     - +13.2 (FF)
     - 0
     - 0
     - 30,403 placed cells, 77.2%
   * - :doc:`r07_signoff_both_levels`
     - 13fbbb0
     - lc_slice
     - sign-off, pass
     - +57.1 / 0 (SS)
     - +6.2 (FF)
     - 0
     - 0
     - 13,428 placed cells, 58.9%
   * - :doc:`r07_signoff_both_levels`
     - 13fbbb0
     - lc_top
     - sign-off, failed crossings and DRC
     - +37.7 / 0 (SS)
     - +10.9 (FF)
     - 0
     - 3,375 markers in 7 rules
     - 
   * - :doc:`r08_layer_rc_fit`
     - addddc0 with fitted layers and vias
     - lc_slice
     - final
     - +46.5 / 0
     - +12.1 (FF)
     - 0
     - 0
     - 13,540 placed cells, 59.0%
   * - :doc:`r08_layer_rc_fit`
     - addddc0 with fitted layers and vias
     - lc_top
     - route repair, stopped
     - 
     - 
     - 1 gcell
     - 
     - 32,477 placed cells
   * - :doc:`r08_layer_rc_fit`
     - e95e0fe
     - lc_slice
     - global route, stopped
     - 
     - 
     - 2 gcell edges
     - 
     - 
   * - :doc:`r07_signoff_both_levels`
     - f8c8b40
     - lc_slice
     - sign-off, SIGNOFF PASS
     - +59.7 / 0 (SS)
     - +11.4 (FF)
     - 0
     - 0
     - 13,504 placed cells, 59.0%
   * - :doc:`r07_signoff_both_levels`
     - f8c8b40
     - lc_top
     - sign-off, SIGNOFF PASS
     - +40.5 / 0 (SS)
     - +10.9 (FF)
     - 0
     - 0
     - 32,803 placed cells, 77.2%
   * - :doc:`r09_top_drop`
     - f2910d5
     - lc_top
     - sign-off, failed ir
     - 
     - 
     - 
     - 
     - 3.85% drop with the slices' power
   * - :doc:`r09_top_drop`
     - b9c81a3
     - lc_top
     - sign-off, SIGNOFF OPEN (ir, tool)
     - +51.6 / 0 (SS)
     - +11.8 (FF)
     - 0
     - 0
     - 34,187 placed cells, 77.5%
   * - :doc:`r10_eco_stage`
     - 3c3ba93 with the ECO stage, hold repair left out before it (make eco-demo)
     - lc_slice
     - sign-off of the ECO variant, SIGNOFF PASS
     - +49.6 / 0 (SS)
     - +9.3 (FF), -19.3 before the ECO
     - 0
     - 0
     - 13,210 placed cells, 58.6%
   * - :doc:`r11_top_drop_grid`
     - 3c3ba93 to ffcbe46, four grids
     - lc_top
     - power and drop sign-off of each grid, routed to GDS
     - +33.7 / 0 (final stage, attempt 4)
     - +14.5 (FF)
     - 0
     - 0
     - drop 2.84% / 2.80% before, 1.26% / 1.15% after
   * - :doc:`r12_closing_run`
     - da175f1, clean clone
     - lc_slice
     - sign-off, SIGNOFF PASS
     - +45.6 / 0 (SS)
     - +10.6 (FF)
     - 0
     - 0
     - 13,399 placed cells, 58.9%
   * - :doc:`r12_closing_run`
     - da175f1, clean clone
     - lc_top
     - sign-off, SIGNOFF PASS
     - +38.8 / 0 (SS)
     - +13.2 (FF)
     - 0
     - 0
     - 32,880 placed cells, 77.3%
   * - :doc:`r13_release_1_0`
     - 7694413, clean clone
     - both
     - sign-off with --release, SIGNOFF PASS; hand-off built, slice views fail their check
     - as r12
     - as r12
     - 0
     - 0
     - as r12
   * - :doc:`r14_slice_views`
     - 6c1ad81 and trials before it, working tree
     - both
     - routed to GDS; sign-off of the trials with via resistance
     - top clock-tree stage +10.0 before, +56.1 after
     - 
     - 0
     - 0
     - slice views optimistic by 12 ps before, passing after
   * - :doc:`r15_closing_run`
     - 6c1ad81, clean clone
     - lc_slice
     - sign-off, SIGNOFF PASS; hand-off checks pass
     - +48.0 / 0 (SS)
     - +12.4 (FF)
     - 0
     - 0
     - 13,740 placed cells, 59.3%
   * - :doc:`r15_closing_run`
     - 6c1ad81, clean clone
     - lc_top
     - sign-off, SIGNOFF PASS; hand-off checks pass
     - +70.9 / 0 (SS)
     - +10.7 (FF)
     - 0
     - 0
     - 33,391 placed cells, 77.4%
   * - :doc:`r16_release_1_1`
     - cf7ba71, clean clone
     - both
     - sign-off with --release, SIGNOFF PASS; hand-off built, every check passing
     - as r15
     - as r15
     - 0
     - 0
     - as r15
   * - :doc:`r17_fixed_point`
     - 01c1116 to 2a3a4e8, working tree, ten rounds
     - both
     - routed to GDS each round; sign-off's slack group only
     - round 10: slice +30.6, top +30.0
     - round 10: slice +8.5, top +8.5 (FF)
     - 0
     - 0
     - layer RC within 1.4% of its own fit; every margin derived and met
   * - :doc:`r18_release_1_2`
     - 2a3a4e8, clean clone
     - lc_slice
     - sign-off, also with --release, SIGNOFF PASS; hand-off checks pass
     - +30.6 / 0 (SS)
     - +8.5 (FF)
     - 0
     - 0
     - 13,351 placed cells, 58.6%
   * - :doc:`r18_release_1_2`
     - 2a3a4e8, clean clone
     - lc_top
     - sign-off, also with --release, SIGNOFF PASS; hand-off checks pass
     - +30.0 / 0 (SS)
     - +8.5 (FF)
     - 0
     - 0
     - 31,231 placed cells, 77.1%
   * - :doc:`r19_release_1_3`
     - 8c281c7, clean clone
     - lc_slice
     - sign-off, also with --release, SIGNOFF PASS; DEF equal to release 1.2's
     - +30.6 / 0 (SS)
     - +8.5 (FF)
     - 0
     - 0
     - 13,351 placed cells, 58.6%
   * - :doc:`r19_release_1_3`
     - 8c281c7, clean clone
     - lc_top (release 1.2's top)
     - sign-off, also with --release, SIGNOFF PASS; DEF equal to release 1.2's
     - +30.0 / 0 (SS)
     - +8.5 (FF)
     - 0
     - 0
     - 31,231 placed cells, 77.1%
   * - :doc:`r19_release_1_3`
     - 8c281c7, clean clone; ECO count_clear on release 1.2's routed top
     - lc_top-eco1 (release 1.3's top)
     - sign-off, also with --release, SIGNOFF PASS; frozen placement, 250 cells added, 151 removed, 593 nets rerouted; hand-off checks pass
     - +30.0 / 0 (SS)
     - +8.5 (FF)
     - 0
     - 0
     - 31,330 placed cells, 77.1%
   * - :doc:`r19_release_1_3`
     - 8c281c7, clean clone, make eco-demo
     - lc_slice
     - ECO stage on a slice without hold repair, SIGNOFF PASS
     - +36.7 / 0 (SS)
     - +4.3 (FF), -17.1 before the ECO
     - 0
     - 0
     - 164 hold buffers for 114 endpoints
   * - :doc:`r19_release_1_3`
     - 8c281c7, clean clone, make eco-demo-top
     - lc_top
     - ECO stage on a top without hold repair, SIGNOFF PASS
     - +31.2 / 0 (SS)
     - +3.3 (FF), -2.3 before the ECO
     - 0
     - 0
     - 549 hold buffers for 553 endpoints
   * - :doc:`r19_release_1_3`
     - 59be364, clean clone (run r19b)
     - lc_top-eco1
     - sign-off with 14 planted faults, also with --release
     - +30.0 / 0 (SS)
     - +8.5 (FF)
     - 0
     - 0
     - 31,330 placed cells, 77.1%
   * - :doc:`r20_grade_g1125`
     - 028c238 to ec33f85, working tree
     - lc_slice, lc_top at 888.888 ps
     - release 1.3's layouts timed at the grade, then eight builds of the grade
     - -18.8 and -22.3 on release 1.3's layouts; +26.5 and +48.8 (SS) at the last build
     - +8.7 and +9.0 (FF)
     - 0
     - 0; one V6 cut spacing in build 4
     - 13,748 and 31,605 placed cells
   * - :doc:`r21_release_1_4`
     - ec33f85, clean clone
     - lc_slice, lc_top, lc_top-eco1 (release 1.3)
     - sign-off, also with --release, SIGNOFF PASS; DEFs equal to run r19's
     - +30.6, +30.0, +30.0 / 0 (SS)
     - +8.5 (FF)
     - 0
     - 0
     - 13,351, 31,231 and 31,330 placed cells
   * - :doc:`r21_release_1_4`
     - ec33f85, clean clone, GRADE=g1125
     - lc_slice-g1125, lc_top-g1125
     - sign-off, also with --release, SIGNOFF PASS; LEFs and pin orders equal to release 1.3's
     - +26.5 and +48.8 / 0 (SS)
     - +8.7 and +9.0 (FF)
     - 0
     - 0
     - 13,748 and 31,605 placed cells
