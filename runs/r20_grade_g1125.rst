Grade g1125: closing the 1.125 GHz grade by the layout
======================================================

The 1.125 GHz grade (``g1125``) is release 1.3 with ``clk_core`` at
888.888 ps at SS. Its RTL and bench are release 1.3's and do not change, so
the grade is closed by the layout alone. This record holds the timing of
release 1.3's layouts at the grade, which came first, and the builds of the
grade that decided its settings. Every build ran ``make signoff
GRADE=g1125 PNR_THREADS=8`` in ``build/g1125`` of the working tree, on the
commit named with the change that it tried; the release run of both grades
is run r21.

Release 1.3 at 888.888 ps
-------------------------

Release 1.3's final layouts (run r19b's build: the slice of release 1.2 and
the count_clear top) were signed off with ``--only timing`` under the
grade's configurations, with release 1.3's port split, and every endpoint's
worst path was grouped by ``scripts/group_slacks.tcl`` and ``.py`` on
sign-off's databases and parasitics. Setup is at SS, hold at FF (ps):

.. list-table::
   :header-rows: 1

   * - level, path group
     - endpoints
     - setup
     - missed
     - hold
     - planned fix
   * - slice, SRAM read to multipliers
     - 96
     - +581.0
     - 0
     - +169.0
     - none
   * - slice, multiplier and adder tree
     - 1,301
     - -10.0
     - 8
     - +9.6
     - repair at the grade's period, SLVT and sizing
   * - slice, round, add and saturate
     - 130
     - +21.3
     - 0
     - +10.3
     - none
   * - slice, noise generators (``u_gauss_i``/``_q`` inverse)
     - 964
     - -18.8
     - 5
     - +9.2
     - repair at the grade's period, SLVT and sizing
   * - slice, input ports
     - 925
     - +30.1
     - 0
     - +9.3
     - none; the link inputs keep 189.5 ps
   * - slice, output ports
     - 79
     - +60.4
     - 0
     - +51.2
     - none; the sample outputs keep 69.1 ps
   * - slice, scan enable
     - 2,245
     - +14.9
     - 0
     - +34.0
     - none
   * - top, estimator
     - 3,399
     - -22.3
     - 5
     - +9.6
     - repair at the grade's period, SLVT and sizing
   * - top, refit (Cholesky multiplier)
     - 3,382
     - -11.0
     - 3
     - +8.5
     - repair at the grade's period, SLVT and sizing
   * - top, register file and port
     - 819
     - +76.3
     - 0
     - +9.4
     - none
   * - top, input ports (link sums +59.9)
     - 761
     - +51.0
     - 0
     - +10.1
     - re-split the slice's link share (G1)
   * - top, output ports (samples +68.8)
     - 715
     - +68.8
     - 0
     - +42.8
     - re-split the slice's sample share (G1)
   * - top, into and out of the slices
     - 324
     - +221.4
     - 0
     - +32.4
     - none
   * - top, crossings (``set_max_delay`` 850 ps)
     - 80
     - +592.5
     - 0
     - false path
     - none
   * - top, bus stages
     - 1,582
     - +223.1
     - 0
     - +9.8
     - none
   * - top, scan enables and resets
     - 5,190
     - +17.5
     - 0
     - +9.5
     - none

Sign-off read setup -18.8 ps at the slice (13 endpoints) and -22.3 ps at the
top (8 endpoints), and the top's ``min_period`` on the slices' clock pins
missed by 18.9 ps, since the slice's view carries its own worst path. Every
miss lies inside one pipeline stage of arithmetic that met 941.176 ps with
+30 ps, with SLVT at 9.3% and 4.7% of the 28% cap, so the plan was a
synthesis and repair at the grade's period with the release's settings, and
the port split of G1.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - 1 (028c238)
     - the grade as first written
     - the slice signed off at +29.0 ps setup and +8.8 ps hold, but its die
       grew to 67.824 um (5,676.9 um2 against the goal of 5,641) because the
       synthesis at 888.888 ps has 12,468 cells against 12,161
   * - 2
     - release 1.3's die at both levels (``fixed_die``)
     - die area met; the pin placer still moved signal pins of both levels
   * - 3 (7981a1c)
     - release 1.3's pins (``fixed_pins``)
     - both levels' placed pins equal release 1.3's; sign-off +26.5 / +8.7 ps
       (slice) and +28.4 / +9.1 ps (top); the margin derivation asked 15 ps
       for the top's placement and clock tree, where release 1.3's 5 ps
       stood
   * - 4
     - top placement and clock-tree setup margins 15 ps
     - detailed route left one cut spacing on V6 (``net1056``, a 78 um M6
       wire across the east edge of ``u_slice1`` that jogged to M7 with two
       cuts 64 nm apart), and the final stage stopped. Routing that net again
       from a new global route, twice, left the same jog 0.19 um further
       east, so that step was taken out again.
   * - 6
     - placement judged by its own estimate (``placement_margin_rule
       estimate``), which asks 10 ps; clock tree 15 ps
     - routed clean; top +35.9 / +9.0 ps; the clock tree's rule now gave
       5 ps, two steps under the 15 in use
   * - 8
     - clock-tree setup margin 10 ps
     - see run r21

The top's clock-tree margin moved between the two edges of the band: at
5 ps the clock tree's repair left the stage 12 ps above sign-off at the 95th
percentile (rule 15), and at 15 ps it read 3.5 ps (rule 5). 10 ps stands one
step over the lower figure and meets the higher one.

Placement's margin
------------------

Placement's figures swung by tens of ps in run r17. The builds show why:
the clock tree's repair (``12_clock_repair``) sizes the whole netlist again
for slack and area and rebuilds the scan-enable tree, which drives 81 to 99%
of the 1,000 worst setup endpoints at every stage. At release 1.3's top it
resized 5,017 cells and removed 1,145 buffers, and at the grade's top it
resized 4,972 cells with no setup miss. Split by step on placement's own
1,000 worst endpoints (mean / 95th percentile of each step's change, ps,
timed as placement times):

.. list-table::
   :header-rows: 1

   * - build, level
     - placed minus signed-off (ideal clocks)
     - tree's repair
     - placement's estimate on the final netlist
     - ideal minus propagated clocks
   * - 1.0625 GHz, slice
     - -8.8 / +5.2
     - -8.9 / +5.0
     - +0.1 / +2.6
     - +16.1 / +18.6
   * - 1.0625 GHz, top
     - -93.1 / -29.8
     - -95.6 / -20.2
     - -4.0 / +0.5
     - +30.1 / +35.2
   * - 1.125 GHz, slice
     - -17.3 / -1.8
     - -17.6 / -1.7
     - +0.2 / +3.3
     - +15.5 / +18.1
   * - 1.125 GHz, top
     - +29.1 / +42.7
     - +24.4 / +36.4
     - +4.7 / +9.1
     - +26.8 / +32.1

Ideal clocks give a near-constant shift, which the comparison against
sign-off's ideal-clock timing already removes, and the slices' views reach
only 5 to 11 of the top's 1,000 worst endpoints. The swing is the tree's
repair. Placement's own margin can therefore not rest on the placed
netlist's figures, but it can rest on what placement's estimate misjudges:
timed on the final database as placement times it, against sign-off on
sign-off's 1,000 worst endpoints, the 95th percentile moved by at most
3.4 ps between the grades. The grade takes that rule
(``placement_margin_rule estimate``). Release 1.3's layouts keep the rule
that they were closed with, under which its top's placement setup margin
of 5 ps would read 10.

Release 1.3's port figures
--------------------------

The top's port figures of release 1.3 moved by up to 2.25 ps against 1.2's
(``nbr_in[151]`` setup at SS), and the hand-off SDC's reference registers
changed. The reference register does not explain the move: the hand-off
check's port figures are free of it by construction, and timing either
layout with the other release's reference registers moved ``nbr_in`` and
``nbr_out`` slack by 0.05 ps at most. Both pairs of reference registers sit
on one clock leaf each, and the choice flipped on 2 to 3 fs of difference
from the mean arrival. The move is coupling: the ``nbr_in`` wires run from
the west edge to the west bus stage (x 39.7 to 45.0 um) straight across the
column that took the 250 new cells (x 29.6 to 56.5 um), so run r19's
statement that the bus stages lie far from the new cells is wrong for the
west stage. ``nbr_in[151]``'s net ``net189`` kept its route and gained
0.53 fF of coupling to the ECO's new and re-pinned nets, and its buffer and
the AND2 after it became 2.26 ps slower. Of the 160 ``nbr_in`` paths whose
delay moved by more than 0.05 ps, 159 hold a net whose capacitance changed;
none of the unmoved ones does. No clock cell or clock net changed.

Not run or open
---------------

- Builds 1 to 8 ran on the working tree, and only their changes are named;
  run r21 is the record of the grade's figures.
- A repair after the tree that sizes only the cells of failing paths,
  which might keep placement's sizing, was not tried.
- The placement rule's stability rests on two builds, one at each grade.
