The top's drop under sign-off's model of a hardened slice
=========================================================

Sign-off draws each hardened slice's current at the middle of each of its
M5 supply pins. Under that model the top read 2.84% on VDD and 2.80% on VSS
(run r09), against the top's share, now 1.7% of the supply. We took the model
as given and changed the top's grid until it met the share.

How the drop was split
----------------------

``make ir-split`` solves the drop of one layout with the slice pins uncut,
sign-off's resistance table (read from the run's own solver script) and
sign-off's power table and feed points, once as it is ("whole") and once
with each part of the path taken as ideal. What a case removes from the
whole is that part's share. The parts overlap, so their shares need not add
up to the whole. The whole agrees with sign-off within 0.03 points on every
layout where both ran (2.82% against 2.84%, 2.17% against 2.20%).

The split of the layout before any change (the grid of commit 3c3ba93,
built again) put two thirds of the drop in the slice pins:

.. list-table::
   :header-rows: 1

   * - drop at the worst node (mV)
     - VDD
     - VSS
   * - whole (sign-off: 2.84% / 2.80%)
     - 19.72 (2.82%)
     - 19.62 (2.80%)
   * - M5, the slice pins from their middles to the M6 straps
     - -13.4
     - -13.3
   * - V5 to V8, the via stacks up to M9
     - -2.1
     - -2.2
   * - M6 and M7 straps
     - -6.2
     - -6.1
   * - M8 and M9 mesh, and so the reach to the feed points
     - -5.6
     - -5.4

The worst slice pin's middle lay 5.9 um from the nearest M6 strap of its
net. The M6 straps of each net stood every 10 um, VDD 5 um off VSS, so each
slice row had one net's strap close to its pins' middles and the other's
far from them. The current file shows about 0.7 mA flowing into each pin's
middle from each side.

Why VSS read higher than VDD in ``make ir-spread``
--------------------------------------------------

With the pins cut into pieces (the own check), the worst VSS node lies at
(196.9, 170.1) um, in the east strip that holds the bus's second stage and
the leaves of the ``clk_bus`` tree. The VSS bumps stand in columns at x =
14, 64, 114 and 164 um, so that corner is 33 um from the nearest VSS column,
whereas VDD has a column at x = 189 um, 8 um from the east edge. The worst
VDD node lies on the west edge (2.0, 184.9), where the logic draws less.
The two rails' bump grids are shifted by half a pitch, as the specification
plans, so one rail always has the longer reach to one edge.

Attempts
--------

Each attempt was routed to GDS and solved by ``make ir-split``. Sign-off's
own figure is given where the run had the slice's power: in a build folder
of its own, sign-off did not find the slice's run and took the slices at 0
mW, so attempts 2 and 3 rest on the split's whole, which tracked sign-off
within 0.03 points.

1. **M6 straps in pairs on the pins' middles.** The M6 straps come in VDD
   and VSS pairs 0.4 um apart, one pair centred on each slice row's pin
   middles, at a pitch of 9.504 um (a tenth of the 95.04 um between the two
   rows' middles). The pin segment fell, but each pair's strap now carried
   the whole row's current along M6 to the M7 straps every 10 um.
2. **M8 straps in pairs above the M6 pairs** (1.04 um apart, the deck's
   spacing of wide M8), so that the current goes straight up from M6 to M8
   without running along M7.
3. **M7 straps every 5 um of each net**, which halves the M6 run from a
   pin to the nearest M7 strap.
4. **M9 straps every 5 um of each net, 1.4 um wide** (the deck wants 1 um
   between wide straps), which halves the mesh's reach and puts two or three
   straps of each net under every bump (144 VDD and 192 VSS feed points
   against 48 each).

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off VDD / VSS
     - split whole VDD / VSS
     - pins
     - stacks
     - M6, M7
     - M8, M9
   * - before (3c3ba93)
     - 2.84% / 2.80%
     - 2.82% / 2.80%
     - -13.4 / -13.3
     - -2.1 / -2.2
     - -6.2 / -6.1
     - -5.6 / -5.4
   * - 1: M6 pairs
     - 2.20% / 2.12%
     - 2.17% / 2.12%
     - -9.2 / -7.9
     - -2.6 / -3.2
     - -10.0 / -10.7
     - -5.4 / -6.0
   * - 2: and M8 pairs
     - not run with the slices' power
     - 1.94% / 2.04%
     - -6.9 / -7.6
     - -3.6 / -3.3
     - -8.2 / -9.8
     - -6.6 / -8.4
   * - 3: and M7 every 5 um
     - not run with the slices' power
     - 1.65% / 1.75%
     - -5.7 / -6.3
     - -3.4 / -2.7
     - -6.0 / -7.6
     - -6.2 / -8.1
   * - 4: and M9 every 5 um
     - **1.26% / 1.15%**
     - 1.21% / 1.12%
     - -4.6 / -4.8
     - -2.9 / -2.1
     - -4.0 / -4.4
     - -3.2 / -3.7

Shares are in mV. Attempt 4 is the grid that the flow now builds (commit
ffcbe46); its sign-off run passed ``ir`` at 8.82 mV at ``u_slice2`` and 8.06
mV at ``u_slice1``, and ``drc`` on its sampled windows.

What it cost
------------

Every attempt routed with no overflow and no router violation. The bus pins
skip the M6 pairs, and their span grew from 78.1 to 80.0 um (106.17 to
186.17 um), still within the north slices' height.

.. list-table::
   :header-rows: 1

   * - layout, final stage
     - setup SS (ps)
     - hold SS / FF (ps)
   * - before
     - +55.9
     - +36.3 / +12.6
   * - 1
     - +35.3
     - +36.0 / +14.2
   * - 2
     - +53.0
     - +22.6 / +9.7
   * - 3 and 4
     - +33.7
     - +33.0 / +14.5

The setup figures move by some 20 ps between layouts that differ only in
the grid above M7, which is the spread of the router's own repair rather
than the cost of the straps. One global route of attempt 2 ended with a
gcell over its adjusted capacity but with free tracks, which the flow
counted as overflow until commit 2b9e5cb.

Not checked
-----------

- Current density is not judged: ASAP7's LEF gives no limit.
- The slices' own drop is judged in their own run (0.3% share); the model
  of their current in the top's run is sign-off's.
