Spare-cell base and count_saturate: closing the base and the change
==================================================================

The spare-cell base (``make VARIANT=sp``) is release 1.3 at 1.0625 GHz with
spare cells placed in both levels and the identifier's revision bits on tie
cells, and ``count_saturate`` is the first metal-only change on it. This
record holds the builds that set the base's settings and shaped the change's
stage. Each build ran in a folder of its own (``build/sp`` of the working
tree or a trial folder of a worktree at the commit named), on 4 to 8 router
threads. The release run of 1.5 is run r23.

First base
----------

The first base (commit 2fe932d, release 1.3's margins) built both levels in
4 minutes and passed the spare plan at both levels (``make check-spares``):
every register within 20 um of a spare of every kind, worst 16.9 um in the
slice and 17.3 um at the top, and the ECO reserve near the counts met. The
slice's synthesized netlist is release 1.3's byte for byte, and ``make
equiv-release-1-3`` proved the base's synthesized top equal to release 1.3's
RTL::

    Verdict: EQUIVALENT (exit 0): ... mode reset, with registers free ...

``make signoff VARIANT=sp`` then failed four items:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - ``record`` at both levels
     - no figures of the new configurations in ``runs/signoff.csv``
     - ``--record`` in the release run
   * - top ``gatesim``, synthesized netlist, ``stale_memory`` from seed1
     - the bench's stale target of pair 104 was rejected
     - none; listed (below)
   * - top margin derivation
     - placement asked 10 ps, the clock tree 40 ps, detailed route 10 ps
     - new margins (below)

Setup at SS at sign-off was +24.2 ps at the top and +37.2 ps in the slice,
hold at FF +7.9 and +7.6 ps. The flow's own ECO stage had closed the top
from +9.6 to +19.7 ps against a detailed-route margin of 20 ps. The slice's
margins, correlation and every other own check passed.

The power-up write into the target memory
-----------------------------------------

The ``stale_memory`` run fills both SRAM models with a known pattern and
expects every target word to keep it until the first commit. Gate-level
simulation starts every register from random values. The reset synchronizer
asserts its output two edges after ``rst_core_n`` falls, so at the first
``clk_core`` edge the register file's ``commit`` flop and ``command_pair``
still hold their start values, and the SRAMs take the staging buffer's
random words at that pair. From seed1 the base's synthesized top starts with
``commit`` at 1 and ``command_pair`` at 104, one of the four pairs that the
run refits. The random words fail the positive-definite test, so the refit
rejects the target, as it should for what the SRAM holds::

    ERROR 32777.713 ns (core cycle 34833): stale target of pair 104: target rejected, expected accepted

With that start forced in, release 1.3's synthesized top and the base's RTL
fail the same way at the same cycle, and the base's synthesized top passes
with ``commit`` forced to 0. Release 1.3's netlists pass only because their
random starts write pairs 0, 131 and 255, or none. The specification keeps
target words across a core reset, not across power-up, so the design is not
changed: the run stays open for ``lc_top-sp`` (Design review, row S6).

Margins
-------

Most of the top's 1,000 worst endpoints by signed-off slack are scan-enable
pins (848 in the first base, 835 in the second), whose tree the stages after
the clock tree build again. How far the clock tree's slack lies above
sign-off's on them follows how that tree comes out, so the clock tree's
figure moved with its own margin. Each trial built the top with the
detailed route at 15 ps and the clock tree at the margin shown, and derived
the margins from a sign-off of its parasitics and slack
(``make margins-derived-lc_top``):

.. list-table::
   :header-rows: 1

   * - clock-tree margin in use
     - rule gives, clock tree
     - p95 of the optimism
     - detailed route, rule
     - final setup, stage report
   * - 5 (first base, detailed route 20)
     - 40
     - +36.8 ps
     - 10
     - +19.7 ps
   * - 40 (detailed route 10)
     - 5
     - +4.0 ps
     - 15
     - +50.1 ps
   * - 20
     - 25
     - +22.2 ps
     - 15
     - +34.1 ps
   * - 30
     - 5
     - +4.3 ps
     - 15
     - +55.1 ps
   * - 25
     - 25
     - +21.4 ps
     - 15
     - +20.3 ps

25 ps is the lowest clock-tree margin that its own build confirms, and the
base takes placement 10, clock tree 25, global route 5 and detailed route
15 ps at the top (``flow/lc_top/sp.tcl``). The rule of a margin that moves
with itself is written in the layout flow's page (stage margins, rule 5).

The change
----------

``make eco-count-saturate VARIANT=sp`` maps the 80 gates of the change onto
spares, rewires, routes the changed nets alone and splices them in, in
about 40 s. Three points came up on the way:

- The revision twin had no net in the first base, so sign-off's ``goals``
  counted it as an added cell once the change wired it (``cells_added``
  1). Each twin now drives a net of its own without a load
  (``revision_twin_N_out``), and the change moves bit 0's read pins onto
  it. The twin's net must exist before the twin is marked dont_touch, or
  the stage stops (ODB-0369).
- On the base with its final margins, the router rebuilt part of a QN net's
  M3 and M4 wiring where a new NOR2 input joined, and the stage stopped
  (``_2169_ FAIL its wiring lost M4 ...``). A net whose wiring lies on M1 to
  M4 alone is now routed whole, and a net with wiring above M4 keeps every
  line above M4 while the router may rebuild its lower lines. The base then
  took the change with 177 nets routed whole and 5 branched, and sign-off's
  ``frozen`` check passed 17 of 17 items.
- Special wiring in the scratch session drops a clock net's non-default
  spacing, so the 41 clock nets under a rule stay routed nets there, and the
  stage stops if their wiring moves.

A sign-off of the change on the trial base with a clock-tree margin of 40 ps
and the twins' nets passed every check but
``levels`` (the slice's run had no record yet) and ``record``, with
``gatesim`` passing 24 of 24 on the changed top's synthesized and final
netlists, ``equiv`` against the new RTL's synthesis, ``frozen`` and every
planted fault of the change.

Not checked here
----------------

The trials signed off only parasitics and slack; the full sign-off of the
base with its final margins is run r23's.
