Placement with the corrected port budgets
=========================================

With the budgets of :doc:`r02_first_placement` the slice placed at +56.7 ps
and the top at -8.8 ps (TNS -191.4 ps), within the aim of -47 ps at both
levels.

::

    lc_slice  worst slack max 56.7   worst slack min 10.7
    lc_top    worst slack max -8.8   worst slack min 23.3
    lc_top    u_estimator.accumulator[367]/SE   required 859.6  actual 868.4  -8.8
    lc_top    u_slice2/scan_en                  required 670.6  actual 679.2  -8.6

The top's remaining misses are all on the scan enable, which the flow leaves
free in functional mode so that shift paths get hold repair. Sign-off holds
scan enable constant in each mode, so these paths are timed there only in
shift mode at 100 MHz.

.. list-table::
   :header-rows: 1

   * - level
     - before (r02)
     - after (r03)
   * - lc_slice setup WNS
     - +24.0 ps
     - +56.7 ps
   * - lc_top setup WNS
     - -93.4 ps
     - -8.8 ps
   * - lc_top setup TNS
     - -471.3 ps
     - -191.4 ps

The early sign-off passed on both placed levels (lock, placement taps, sdc,
constrained, exceptions), and the placed slice was proved equal to its RTL.
The slice outline differs from r02 (67.4 x 83.7 um against 71.3 x 88.6 um).
The outline follows the netlist's area at 54%, and r02 placed a netlist from
an earlier synthesis, whose area was not recorded.
Not checked: clock trees, routing, hold at FF, the bus's first stage in the
west column, which the placer puts near the east edge.
