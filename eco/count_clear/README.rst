ECO count_clear (release 1.3)
=============================

Release 1.3 lets the host clear the refit engine's reject count and the
estimator's three outcome counts by writing their registers. In release 1.2
these counts cleared only at a core reset, so a host that wanted a fresh
measurement window had to reset the whole core. The identifier register
changes from 0x4C430001 to 0x4C430002, so that software can tell the two
releases apart. ``doc/interface.rst`` (count registers) gives the behaviour
seen at the port.

The change is made on the signed-off layout of release 1.2 with its placement
frozen. The RTL patch (``rtl.patch``) is applied to a copy of the sources and
synthesized with the top's own settings, and the logic that differs is copied
from that synthesis into the routed top.

Logic that changes
------------------

The register file decodes two new write strobes (low page, group 2, offsets 1
and 3). They reach ``u_refit`` and ``u_estimator`` as combinational clears, so
no register is added or removed. The changed registers are found by comparing
the two syntheses: every register input and output port of the new netlist is
evaluated against the old one over the same register outputs, ports and macro
pins. A root whose cone reads other leaves than before, or no more than 16,
is compared over every value of its leaves (up to 32 of them), and every
other root over 524,288 random patterns. The result must equal the list taken
from the RTL change (in ``eco.mk``), or the stage stops. Random patterns alone
missed three count bits, whose clear needs 16 leaves at once.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Why they change
   * - ``u_estimator.count_in``, ``count_out``, ``count_unobserved``
     - 30
     - cleared by a write to ``EST_COUNTS`` (0x023)
   * - ``u_refit.reject_count``
     - 16
     - cleared by a write to ``REFIT_REJECTS`` (0x021)
   * - ``u_reg_file.control_stage[1:0]``
     - 2
     - read stage of the identifier, whose bits 1 and 0 change

No output port and no macro input changes. Sign-off's equivalence check of the
final netlist against the new synthesis proves that nothing else changed.

How the patch is made
---------------------

``make eco-count-clear`` runs these steps in ``build/eco/count_clear``:

#. ``scripts/eco_cones.py`` compares the syntheses and writes the cones of
   the 48 changed registers from the new synthesis (``lc_top/pnr/cones.tsv``).
#. ``scripts/eco_patch.tcl`` (stage ``16_patch``) reads release 1.2's routed
   and filled top, adds the cones as new cells and nets, joins each cone leaf
   to the layout's net of the same register output, and moves the changed
   registers' D inputs onto the new cones. The layout's scan flops have the
   same QN output as the synthesized flops, so no leaf changes polarity. The
   gates left without loads are swept, but never a register, macro, port
   buffer, clock tree cell, tap or fill cell. Only the new cells are
   legalized, with every start cell locked. Only the nets whose pins changed
   lose their wires and are routed again. Fill then goes back in.
#. The flow's ECO stage (``flow/eco.tcl``) repairs timing, the final stage
   extracts and writes the netlist and SPEF, and the GDS is merged with the
   slice of release 1.2.

Expected size
-------------

The figures come from the cone sizes in the two syntheses. Of the 152 gates
that only the old cones read, 150 still stand in the layout under their
synthesis names. The nets to reroute are the 250 new ones and 134 of the start
layout that gain or lose a load. The allowance covers the buffers that the
ECO stage may add for hold on the counters' short paths, repair buffers on
the old paths, and neighbours that the router moves.

Note that the first count of nets (384, allowed 500) left out the 152 nets of
the removed gates, which sign-off also counts as rerouted. With them the cones
give 536, and the same allowance of 30% gives 700, the bound that sign-off
holds the layout to.

.. list-table::
   :header-rows: 1

   * - Figure
     - From the cones
     - Allowed
     - Measured
   * - cells added
     - 250
     - 300
     - 250
   * - cells removed
     - 152
     - 175
     - 151
   * - cells resized
     - 0
     - by the ECO stage's repair
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 536 (first counted as 384)
     - 700
     - 593

Results
-------

The figures are those of the release run (run r19); the layout is the same
in every run of the patch so far. The patch removed 150 of the predicted gates and one gate that the route
repair of release 1.2 had rebuilt from the other two (``remap12084``). These
151 cells are listed under ``except`` in the sign-off configuration
(``signoff/lc_top.eco1.toml``). The 593 rerouted nets are the 250 new nets, the
151 nets of the removed gates, 155 nets of the start layout whose pins changed
and 37 neighbours that the router moved while it cleared 98 spacing markers
around the new cells. The legalizer moved 11 new cells by up to 7.3 um from
their first places, since nearer sites were taken.

Timing did not move, since no new path comes near the worst ones, and the ECO
stage found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Slack (sign-off, func mode)
     - Release 1.2
     - Release 1.3 ECO
   * - setup at SS
     - 30.0 ps
     - 30.0 ps
   * - hold at FF
     - 8.5 ps
     - 8.5 ps
   * - setup at SS, flow's final stage
     - 26.5 ps
     - 26.5 ps
   * - hold at FF, flow's final stage
     - 9.4 ps
     - 9.4 ps

Sign-off
--------

``signoff/lc_top.eco1.toml`` passes whole (SIGNOFF PASS), also with
``--release``, on this layout (runs r19 and r19b), with the patched bench in
the bench and gate simulation groups. The equivalence
check proved all 5,166 registers, 702 outputs and 794 macro inputs of the
final netlist equal to the new synthesis, with no point left undecided. The
frozen check passes with the 151 removed cells as its only exceptions. Its
figures are recorded in ``runs/signoff.csv`` under ``lc_top-eco1``.

After sign-off, ``make eco-count-clear-signoff`` goes on with
``make eco-count-clear-checks``, which runs flat timing at SS and FF, the
top's clock arrivals and the SLVT share on the changed top, with their
reports in ``build/eco/count_clear/timing`` and ``checks``. Release 1.3 ran
these by hand (run r19).

The router's fallback for a pin without access point was not
needed in this run, so it is untried.

Tests of the change
-------------------

The bench patch (``tb.patch``) adds the run ``count_clear``: ``ID`` reads
0x4C430002; each count register is cleared by writes of any value while the
other register and the last pair and outcome stay as they were; counting
starts again from 0; and for each of the four counts (rejects, and pairs in
tolerance, out of tolerance and not observed) a write is moved one core
cycle at a time across the count's second event, by holding the register
clock, so that one write meets the event in the cycle of its clear and
leaves a count of 1, as the specification asks, the writes before it 1 and
the writes after it 0. The read-only register test now expects those two
registers to clear.

Sign-off's mutant draw is random and need not touch the changed lines, so
the 14 mutants of the change are planted as sign-off faults
(``tests/cases/count_clear_faults``, under ``[[fault]]`` in
``signoff/lc_top.eco1.toml``), each of which the bench must fail: each
of the three estimator counts left out of its clear, each of the four
counts losing its event in the clear's cycle, either clear ignored, the two
clears swapped, a read clearing either register, a clear dropping the last
rejected pair, and ``ID`` at release 1.2's value. The first bench missed
the in- and out-of-tolerance outcomes lost at a clear, since its collision
trials timed only a not-observed outcome; with trials for those outcomes
all 14 are caught (run r19, "Mutants of the changed logic").

