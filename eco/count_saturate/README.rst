ECO count_saturate (release 1.5)
================================

Release 1.5 stops the estimator's three outcome counts and the refit
engine's reject count at all ones, where release 1.3 let them wrap to zero.
A host clear still wins over a saturated count, and the identifier reads
0x4C430003. ``doc/interface.rst`` (register port) gives the behaviour at the
port, and ``rtl.patch`` the change to the RTL.

The change is made in metal alone on the routed and filled top of the
spare-cell base (``variants/sp``). Spare gates of the base take the new
logic, a tie cell beside the identifier's bit 0 sets the new revision, and
only the nets whose pins change are routed, on M1 to M4. No cell is added,
removed, moved or resized, and every wire on M5 and above stays as the base
has it. The slice is the base's.

Logic that changes
------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Change
   * - ``u_estimator.count_in``, ``count_out``, ``count_unobserved``
     - 30
     - hold at all ones unless ``u_estimator.counts_load`` is high
   * - ``u_refit.reject_count``
     - 16
     - hold at all ones unless ``u_refit.rejects_load`` is high
   * - identifier bit 0 (``u_reg_file.u_revision``)
     - 1
     - reads 1 from the tie-high twin ``revision_twin_0``

Each count register group C gets a hold signal, and every bit's D input
becomes the OR of its old next value and that signal:

* ``hold_C = (C == all ones) and not load``,
* ``D_new[i] = D_old[i] or hold_C``.

When the count is saturated and not loading, the old logic gives all ones
(no event) or zero (an event wraps it), and the OR gives all ones either
way. On a load ``hold_C`` is 0 and the old logic gives the clear or reset
value as before. The layout's flops have only a QN output, so the AND of two
bits comes from a NOR2 of their QN nets. For ``count_in``, for example, five
NOR2 gates feed an AND5, whose output and the inverted load meet in an AND2,
which drives one input of each of the ten OR2 gates. The reject count takes
eight NOR2 gates, an AND5 and an AND4 (the fourth input is the inverted
load) and an AND2.

.. list-table::
   :header-rows: 1

   * - Module
     - OR2
     - NOR2
     - AND5
     - AND4
     - AND2
     - INV
   * - estimator
     - 30
     - 15
     - 3
     - 0
     - 3
     - 1
   * - refit engine
     - 16
     - 8
     - 1
     - 1
     - 1
     - 1

``scripts/saturate_patch.py`` writes this gate list (``patch.tsv``) from the
register names in the base's netlist, and the stage stops if the committed
file differs from what the script writes (``make eco-count-saturate-patch``
writes it again).

How the patch is made
---------------------

``make eco-count-saturate VARIANT=sp`` runs these steps in
``build/sp/eco/count_saturate`` on the base's ``lc_top/final`` views:

#. Map (``scripts/eco_route_map.py``). Each gate takes the nearest free
   spare of its kind within 20 um of its anchor, measured between cell
   centres. The anchor is the register for an OR2 and the middle of the
   registers that the gate serves for the others. A spare is free when all
   its inputs sit on its cluster's tie-low net and its output is open. The
   mapping table is written to ``lc_top/pnr/mapping.tsv`` and ``.rst``.
#. Rewire (``flow/eco_spares.tcl``, stage ``16_rewire``). In a session on
   the base's database, the spare inputs leave their tie-low nets for the
   patch's nets, each count flop's D pin moves to its OR2, and the read
   logic of identifier bit 0 moves to the net of ``revision_twin_0``
   (``revision_twin_0_out``), which the base gives the twin without a load.
   The old tie-low cell keeps its net without loads. The dont_touch marks
   of spares, ties and their nets come off for the edit and go back after
   it.
#. Route alone (``scripts/eco_route_alone.tcl``, ``17_route_alone``). In a
   scratch session read from the patched DEF, every other net is turned into
   special wiring with the shapes of its wire, so that the router can
   neither move nor route it. The clock nets keep their routed form, because
   special wiring loses their non-default spacing; the session stops if the
   route changed any of their shapes. A net that is new, lost a pin, or has
   all its wiring on M1 to M4 is routed whole. A net that only gained pins
   and has wiring above M4 (a QN net that reaches the read logic, say) keeps
   every line above M4, and the router adds a branch to each new pin and may
   rebuild its lines on M1 to M4 where the branch joins. The changed nets
   are held to M2 to M4, and the stage stops on any new wire above M4.
#. Splice (``scripts/eco_route_splice.py``, ``18_splice.def``). The new
   wiring of the changed nets replaces theirs in the patched DEF. A branched
   net keeps its old lines but those on M1 to M4 that the route rebuilt,
   and takes the branch's lines.
#. Final (``scripts/eco_route_final.tcl``). The spliced DEF is read back and
   checked: placement, both supply grids, every changed net routed, no
   wiring fault, no antenna violation and no routing violation. It is then
   extracted as the flow's final stage does, and every path through the
   changed nets is timed, setup at SS and hold at FF.
#. Figures (``scripts/eco_route_figures.py``) against the base's DEF, and
   the GDS, merged with the base's slice.

``make eco-count-saturate-sources eco-count-saturate-synth`` patch the RTL
and bench in ``src`` and synthesize the changed top, which sign-off
(``signoff/lc_top-eco2.toml``) compares with the final netlist.

What stops the stage
~~~~~~~~~~~~~~~~~~~~

The stage writes only in its own folder and leaves the base's views as
they are. It stops with a ``FAIL`` line naming the cause where:

* a gate has no free spare of its kind in reach;
* a net to be routed whole has wiring above M4;
* global route leaves a crowded place, or the detailed route leaves a
  violation or ends with an error;
* a new wire lies above M4, a clock net or an old wire of a branched net
  moved (a minimum-area patch where a branch joins may go), or the route
  added a cell;
* the spliced layout has a wiring fault, antenna or routing violation, or a
  cell that differs from the base;
* a path through the changed nets misses the margins at which the flow's
  ECO stage would repair (``setup_margin(eco)`` and ``hold_margin(eco)`` of
  the top's settings). Only another spare could mend it: a spare buffer for
  hold, a stronger spare or a shorter route for setup.

``make test-eco-count-saturate`` shows the first of these on the case in
``tests/cases/eco_spares_reach``, whose only OR2 spare stands 2.4 um from
its register. The mapping passes at the plan's 20 um and stops at 1 um. On
the base itself, a reach of 1 um stops the mapping with 53 of the 80 gates
out of reach, before the layout is touched.

Mapping by cluster
------------------

The 80 gates take spares in five of the reserve clusters that the base
keeps near the count registers and in one ordinary cluster (``c05``). The
farthest spare lies 8.4 um from its anchor, 3.2 um on average. The table is
the one that ``scripts/eco_route_map.py`` wrote for the base:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Spares left
     - Gates (``count_saturate_*``)
   * - ``c05``
     - 1 and2, 1 and5, 1 nor2, 1 or2
     - 10
     - ``in_hold``, ``in_hold_and0``, ``in_next7``, ``in_pair1``
   * - ``r01``
     - 2 and2, 2 and5, 1 inv, 2 nor2, 4 or2
     - 8
     - ``estimator_load_n``, ``in_next4``, ``in_next5``, ``in_pair2``, ``out_hold``, ``out_hold_and0``, ``out_next2``, ``out_next6``, ``out_pair2``, ``unobserved_hold``, ``unobserved_hold_and0``
   * - ``r02``
     - 8 nor2, 9 or2
     - 7
     - ``in_next3``, ``in_next6``, ``in_next8``, ``in_pair3``, ``in_pair4``, ``out_next4``, ``out_pair0``, ``out_pair1``, ``unobserved_next0``, ``unobserved_next5``, ``unobserved_next6``, ``unobserved_next7``, ``unobserved_next8``, ``unobserved_pair0``, ``unobserved_pair2``, ``unobserved_pair3``, ``unobserved_pair4``
   * - ``r03``
     - 3 nor2, 15 or2
     - 6
     - ``in_next1``, ``in_next2``, ``out_next0``, ``out_next1``, ``out_next3``, ``out_next5``, ``out_next7``, ``out_next8``, ``out_next9``, ``out_pair3``, ``out_pair4``, ``rejects_next2``, ``unobserved_next1``, ``unobserved_next2``, ``unobserved_next3``, ``unobserved_next4``, ``unobserved_next9``, ``unobserved_pair1``
   * - ``r04``
     - 1 and2, 1 and4, 1 and5, 1 inv, 6 nor2, 6 or2
     - 4
     - ``in_next9``, ``refit_load_n``, ``rejects_hold``, ``rejects_hold_and0``, ``rejects_hold_and1``, ``rejects_next10``, ``rejects_next11``, ``rejects_next12``, ``rejects_next4``, ``rejects_next9``, ``rejects_pair0``, ``rejects_pair1``, ``rejects_pair3``, ``rejects_pair4``, ``rejects_pair5``, ``rejects_pair6``
   * - ``r05``
     - 3 nor2, 11 or2
     - 4
     - ``in_next0``, ``in_pair0``, ``rejects_next0``, ``rejects_next1``, ``rejects_next13``, ``rejects_next14``, ``rejects_next15``, ``rejects_next3``, ``rejects_next5``, ``rejects_next6``, ``rejects_next7``, ``rejects_next8``, ``rejects_pair2``, ``rejects_pair7``

Masks that change
-----------------

Only M1, V1, M2, V2, M3, V3 and M4 change. Every layer from V4 up, the
cells, the fill and the taps are the base's, so a chip that already has the
base's masks needs new ones for those seven layers alone.

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - V1
     - M2
     - V2
     - M3
     - V3
     - M4
   * - routing lines added or taken off
     - 553
     - 553
     - 2,092
     - 746
     - 1,572
     - 256
     - 389

A via line counts on its cut layer and both metal layers.

Nets rerouted
-------------

The patch itself sets which nets change: the 80 gate outputs and the new
revision net, the 46 old next-value nets (each loses a D pin and gains an
OR2 input), the 46 QN nets and two load nets that gain inputs, the tie-low
net of each cluster used, and the old revision net, which loses its load.
With six clusters that is 182 nets, against the 300 that the sign-off
configuration allows. The router moved no other net, since every other net
was held as it was.

.. list-table::
   :header-rows: 1

   * - Nets
     - From the patch
     - Measured
   * - new (gate outputs, revision)
     - 81
     - 81
   * - routed whole (next values, tie-low nets, old revision)
     - 53 with six clusters
     - 53
   * - with a branch (QN nets, load nets)
     - 48
     - 48
   * - all, sign-off's count
     - 182 (at most 300)
     - 182

Four of the branched nets lost a minimum-area patch on M2 where the branch
joins them.

Results
-------

The figures are those of the stage's own timer on the extracted layout, as
in the flow's final stage. The base's whole-top figures come from its final
stage report, and its figures for the count registers and the scan input
from the same timer on the base's extracted layout, run by hand.

.. list-table::
   :header-rows: 1

   * - Slack
     - Base
     - Release 1.5 ECO
   * - setup at SS, whole top
     - 19.7 ps
     - 19.7 ps
   * - hold at FF, whole top
     - 10.2 ps
     - 10.2 ps
   * - setup at SS, worst count register D input
     - 299.9 ps
     - 265.9 ps
   * - hold at FF, worst count register D input
     - 31.7 ps
     - 47.0 ps
   * - hold at FF, worst path through the changed nets (``u_reg_file.dwell_frames[6]`` scan input, fed by a count QN net)
     - 11.6 ps
     - 14.7 ps

The 122 endpoints whose paths run through the changed nets have at least
265.9 ps of setup slack and 14.7 ps of hold slack, so no further spare was
needed. The spliced layout has no routing, antenna or wiring fault, and its
clock nets and all nets outside the patch are the base's line for line.

Sign-off's equivalence, frozen, structure and gate simulation checks of
``signoff/lc_top-eco2.toml`` pass on this layout: the final netlist equals
the synthesized changed RTL, the patched bench passes on it from three
random starts and from all ones, and ports, pins, outline, placement, base
layers, the clock tree and M5 to M9 with V4 to V8 are unchanged. Its goals
count 0 cells removed, moved or resized and 182 nets rerouted, but one cell
added: sign-off counts only cells with a connection, and
``revision_twin_0`` had none in the base, so its first connection counts as
an added cell. The twin is placed and locked in the base like every spare.

Not run
-------

The rest of sign-off (the RTL bench, coverage and mutants, timing with
its derates, electrical limits, DRC and LVS) has not been run on this
layout. The figures rest on the base
as first built; a new base needs the stage run again, and this note's
tables written again from its reports.
