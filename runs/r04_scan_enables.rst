One scan enable per clock domain
================================

The first routed top, tried outside the committed flow, met every clock at
sign-off except on the scan enable, where setup read -217.5 ps.

::

    scan_en -> u_bus.east_stage[*]/SE   max_delay 900 -ignore_clock_latency
    input delay 470.6 ps + core clock mean arrival about 304 ps = 774 ps

Scan enable was one port, timed from the core clock at half its period. After
the clock tree its input delay counts from the core clock's mean arrival,
which at the top includes the slices' insertion. The bus and register flops
take it across a clock crossing, bounded at 0.9 ns, the specification's
longest bound, so only about 90 ps remained to reach 1,056 flops spread over
the die. No bound within the limit closes that.

The fix follows the chains, which never mix clock domains: each domain now has
its own scan enable port (``scan_en``, ``scan_en_bus``, ``scan_en_reg``),
timed at half its own clock's period, with no crossing left. The scan swap
connects each flop's scan enable by its clock.

.. list-table::
   :header-rows: 1

   * - lc_top after detailed placement
     - before (r03)
     - after (r04)
   * - setup WNS / TNS
     - -8.8 / -191.4 ps
     - +9.6 / 0 ps
   * - hold WNS
     - +23.3 ps
     - +19.6 ps

The early sign-off passes on the new placement, the scan shift check passes
on all 13 chains, and the testbench passes. Not checked in this run: routing
of the top, which still stops at global route in the committed flow.
