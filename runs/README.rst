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
