Slice timing views and the scan enable's budget
===============================================

Release 1.0 (run r13) left the slice's Liberty views optimistic at the
slice's ports by up to 9.1, 10.5 and 11.9 ps at SS, TT and FF, so
``make check-handoff`` failed on them. The views were timed from the
router's own extraction, and the top was built and signed off with them.
These builds ran in the working tree (8 router threads) to find a fix that
passes the views' check without costing the top its stage margins.

Cause
-----

The router's extraction gives the cuts no resistance. With the platform's
via resistance set on the cut layers first, the views' setup arcs came into
line, but the check then failed the other way::

    FAIL timing view of lc_slice at SS: optimistic by 4.4 ps, scan_out[0] earliest to clk_core: 271.4 ps in the view, 267.1 ps on the layout
    FAIL timing view of lc_slice at SS: 43 more port figures are optimistic by over 2 ps
    FAIL timing view of lc_slice at TT: optimistic by 3.0 ps, scan_out[0] earliest to clk_core: 193.7 ps in the view, 190.6 ps on the layout
    FAIL timing view of lc_slice at FF: optimistic by 2.1 ps, scan_out[0] earliest to clk_core: 149.2 ps in the view, 147.1 ps on the layout

Net by net against sign-off's SPEF of the same layout, the router's
extraction read a median of 21% more capacitance on the 64 clock nets and
15% more on the 14,976 signal nets, with resistance within 2%. The slower
clock tree in the view made every output's earliest clock-to-output late,
which would hide hold misses at the top.

The top's scan enable was the other half of the problem. With views that
give the cuts their resistance, the top's clock-tree repair reached only
+10.0 ps of setup against its 30 ps margin, on ``scan_en`` into
``u_slice2``. That path leaves the top's port at 50% of the period and
crosses the die (up to 200 um) to the slices, which took it at 60%:

::

    470.6  766.1 v input external delay
      7.3  773.4 v scan_en (in)
     20.6  794.0 v rebuffer6680/Y (BUFx12f_ASAP7_75t_SL)
     29.9  823.9 v rebuffer5943/Y (BUFx12f_ASAP7_75t_SL)
     29.5  853.4 v max_length10122/Y (BUFx12f_ASAP7_75t_SL)
     32.3  885.7 v rebuffer7255/Y (BUFx12f_ASAP7_75t_SL)
      8.5  894.2 v u_slice2/scan_en (lc_slice)
   -117.5  904.2   library setup time
             10.0   slack (MET)

The top's distribution took 128 ps against the 94 ps that the 10% left it.
Inside the slice the scan enable had 97 ps of slack at its own level, so the
slice's repair never shortened its tree (165 ps at SS, six levels, a last
buffer with 64 loads and an 86 ps slew), and it padded the tree for hold
from an arrival at 0, which the top's distribution already exceeds.

Fix
---

- The slice's views are timed from sign-off's own extraction of the routed
  slice (``signoff run --only parasitics``, 33 s), one corner a session.
- The slice takes ``scan_en`` between 2% and 70% of the period (was 0 and
  60%), in its constraints and in its sign-off's port budgets. The top keeps
  20% to reach the four slices, as for a link sum, and its hold check
  against the slice's view holds the 2% floor.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - build
     - slice view check
     - top, clock-tree stage setup (margin 30)
     - top, route-repair stage setup (margin 20)
   * - r13, router's extraction, budgets 0 and 60%
     - optimistic by 9.1 / 10.5 / 11.9 ps
     - +33.8
     - +35.1
   * - router's extraction with via resistance, budgets 0 and 60%
     - not run
     - +10.0
     - +30.9
   * - as above, ``scan_en`` from 2%
     - earliest outputs optimistic by 4.4 / 3.0 / 2.1 ps
     - +31.9
     - +37.9
   * - sign-off's extraction, ``scan_en`` from 2%
     - pass
     - +24.4
     - +14.1
   * - sign-off's extraction, ``scan_en`` from 2% to 70%
     - pass (closing run)
     - +56.1
     - +54.0

With the 70% budget the slice's repair rebuilt its scan enable tree, and the
view's setup time at ``scan_en`` fell from 95 to 112 ps to 34 to 48 ps at SS
(the table's first input transitions). Its hold time rose from 50 to 66 ps,
and the top's hold on that path read +87.3 ps at FF after its clock-tree
repair. The floor of 2%
alone moved the top's clock-tree stage from +10.0 to +31.9 ps, but 20 ps of
that came from a top mean clock arrival 20 ps earlier in the re-placed top,
not from the slice, so it was not kept as the fix.

Not checked here
----------------

These builds ran in the working tree and were not recorded. The closing run
(run r15) and the release run (run r16) repeat the last row from a clean
clone.
