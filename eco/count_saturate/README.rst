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

The 80 gates take spares in the five reserve clusters that the base keeps
near the count registers and in one ordinary cluster (``c05``). The
farthest spare lies 8.5 um from its anchor, 3.2 um on average, against the
plan's reach of 20 um. The table is the one that
``scripts/eco_route_map.py`` wrote in run r23:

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
     - 2 and2, 2 and5, 1 inv, 2 nor2, 3 or2
     - 9
     - ``estimator_load_n``, ``in_next4``, ``in_next5``, ``in_pair2``, ``out_hold``, ``out_hold_and0``, ``out_next2``, ``out_pair2``, ``unobserved_hold``, ``unobserved_hold_and0``
   * - ``r02``
     - 8 nor2, 9 or2
     - 7
     - ``in_next3``, ``in_next6``, ``in_next8``, ``in_pair3``, ``in_pair4``, ``out_next4``, ``out_next6``, ``out_pair0``, ``out_pair1``, ``out_pair3``, ``unobserved_next0``, ``unobserved_next5``, ``unobserved_next6``, ``unobserved_next7``, ``unobserved_pair0``, ``unobserved_pair2``, ``unobserved_pair4``
   * - ``r03``
     - 3 nor2, 16 or2
     - 5
     - ``in_next1``, ``in_next2``, ``out_next0``, ``out_next1``, ``out_next3``, ``out_next5``, ``out_next7``, ``out_next8``, ``out_next9``, ``out_pair4``, ``rejects_next2``, ``unobserved_next1``, ``unobserved_next2``, ``unobserved_next3``, ``unobserved_next4``, ``unobserved_next8``, ``unobserved_next9``, ``unobserved_pair1``, ``unobserved_pair3``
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
base's masks needs new ones for those seven layers alone. Routing lines
added or taken off in run r23 (a via line counts on its cut layer):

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
   * - routing lines
     - 551
     - 551
     - 2,435
     - 924
     - 2,012
     - 331
     - 505

Nets rerouted
-------------

The patch itself sets which nets change: the 80 gate outputs, the 46 old
next-value nets (each loses a D pin and gains an OR2 input), the 46 QN nets
and two load nets that gain inputs, the tie-low net of each cluster used,
the old revision net, which loses its load, and the twin's net, which gains
it. With six clusters that is 182 nets, against the 300 that the sign-off
configuration allows. Of the 102 nets of the base, 97 lie on M1 to M4 alone
and are routed whole; the other 5 reach M5 and above, keep every line there
and take a branch. The router moved no other net, since every other net was
held as it was.

.. list-table::
   :header-rows: 1

   * - Nets
     - Run r23
   * - new (gate outputs)
     - 80
   * - routed whole, of the base
     - 97
   * - with a branch, of the base
     - 5
   * - all, sign-off's count
     - 182 (at most 300)

Results
-------

Run r23 (the release of 1.5) made the change on the base of the same run.
The stage's own timer, on the extracted layout, gave the 122 endpoints
whose paths run through the changed nets at least 272.3 ps of setup slack
at SS and 16.5 ps of hold slack at FF, against margins of 15 and 5 ps, so
no further spare was needed. Sign-off of ``lc_top-eco2`` ended SIGNOFF PASS,
also with ``--release``:

.. list-table::
   :header-rows: 1

   * - check or figure
     - result
   * - frozen: ports, pins, pin order, outline, placement, base layers,
       clock tree, M5 to M9 and V4 to V8
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 182 (at most 300)
   * - equivalence with the synthesized changed RTL
     - 5,166 registers, 702 outputs and 794 macro inputs proved
   * - setup at SS, hold at FF, whole top
     - +28.6 and +7.7 ps, as the base
   * - planted faults
     - 14 of 14 caught (ten by the bench's ``count_clear`` and ``registers``
       runs, four by the refit engine's unit bench)
   * - bench, gate-level runs, coverage, mutants, DRC, LVS
     - pass

Not run
-------

The change's wrap at a clear cannot happen any more, and the wrap of
release 1.3 and the base stays unrun. The 16-bit reject count's saturation
is shown in the unit bench only, which sets the count near all ones
through the engine's own register. The change was routed with the patch's
nets alone; a change whose nets need tracks that held nets occupy would
stop at the router, and no such case has been tried.
