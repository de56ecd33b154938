Releases
========

1.5.1
-----

Release 1.5.1 is release 1.5 with its top bench's ``stale_memory`` run held
to the interface. No design, flow, layout or view changes. The interface
now states what the memories hold after power-up and across a core reset,
and gives the 5th ``clk_core`` edge after ``rst_core_n`` falls as the edge
from which a core reset holds every level and no memory is written
(``doc/interface.rst``, *Memory contents*). The run's SRAM models load the
stale words after that edge (``+fill_edge=5``), so the power-up write of a
random target word, a commit acknowledged just before a reset and a held
factor row all come before the load, and the run then refits every target
pair never committed, 248 of 256, and checks each antenna of each through
the stale target's factor (*Design review*, rows S6 and T2). Two planted
writes into the target memory during a core reset are sign-off faults of
``lc_top`` and ``lc_top-sp``, caught by this run; release 1.5's run passed
with either.

The release run (run r24) on a clean clone of commit e6dd1eb with an empty
build folder and home folder ran three chains side by side::

    make signoff PNR_THREADS=4 SIGNOFF_FLAGS=--release
    make eco-count-clear PNR_THREADS=4
    make eco-count-clear-signoff SIGNOFF_FLAGS=--release
    make handoff
    make check-handoff
    make eco-count-clear-handoff
    make eco-count-clear-check-handoff
    make signoff GRADE=g1125 PNR_THREADS=4 SIGNOFF_FLAGS=--release
    make handoff GRADE=g1125
    make check-handoff GRADE=g1125
    make grade-compare-handoff GRADE=g1125
    make signoff VARIANT=sp PNR_THREADS=4 SIGNOFF_FLAGS=--release
    make eco-count-saturate VARIANT=sp
    make eco-count-saturate-signoff VARIANT=sp SIGNOFF_FLAGS=--release
    make handoff VARIANT=sp
    make check-handoff VARIANT=sp
    make eco-count-saturate-handoff VARIANT=sp
    make eco-count-saturate-check-handoff VARIANT=sp
    make grade-compare-handoff VARIANT=sp

Every DEF came out byte for byte as in run r23. ``lc_slice``, ``lc_top``,
``lc_top-eco1``, ``lc_slice-g1125``, ``lc_top-g1125``, ``lc_slice-sp``,
``lc_top-sp`` and ``lc_top-eco2`` ended SIGNOFF PASS with ``--release``,
with ``signoff/pending`` empty, and their figures repeat run r23's but the
simulators' times. Every hand-off passed its check, and its views equal
release 1.5's but the time stamps of GDS and SPEF files, so a chip that
took release 1.5's views takes 1.5.1's as they are. The bench files
(``tb/lc_top_tb.sv``, ``tb/lc_top_tests.svh``, ``eco/count_clear/tb.patch``)
of commit e6dd1eb are the ones to lock.

Open or estimated
~~~~~~~~~~~~~~~~~

- The run loads one word into every address of each SRAM and loads it at
  the power-up reset only; a later core reset's writes are checked by
  ``reset_core``.
- It now takes 192 us of the bench's 400 us watchdog.
- Everything listed as open for 1.5 stays open, but for ``lc_top-sp``,
  which is closed.

1.5
---

Release 1.5 adds a spare-cell base of release 1.3 at 1.0625 GHz and the
first metal-only change on it. Release 1.3 and its 1.125 GHz grade are as
release 1.4 has them. The base (``make VARIANT=sp``) has release 1.3's
function, proved on its synthesized top against release 1.3's RTL, and
release 1.3's dies, pin orders, grids, slice array, channels, SRAMs and bus
stages. It carries 248 spare cells in each slice and 635 at the top in
clusters of sixteen LVT gates and ties, within 20 um of every register, an
ECO reserve beside the outcome and reject counts, spare flops at the end of
every scan chain on each chain's own clock, and its identifier's low half on
tie cells with a twin of the other value beside each
(*Layout flow*, spare-cell base). The change ``count_saturate`` stops the
four counts at all ones and sets ``ID`` to 0x4C430003. It is made on the
base's routed and filled top from 80 spares and new wiring on M1 to M4
alone, with no cell added, removed, moved or resized and every layer from
V4 up unchanged, so a chip with the base's masks takes it by seven new
masks (M1, V1, M2, V2, M3, V3, M4).

The release run (run r23) on a clean clone of commit 05a599b with an empty
build folder and home folder ran three chains side by side::

    make signoff PNR_THREADS=4
    make eco-count-clear PNR_THREADS=4
    make eco-count-clear-signoff
    make handoff
    make check-handoff
    make eco-count-clear-handoff
    make eco-count-clear-check-handoff
    make signoff GRADE=g1125 PNR_THREADS=4
    make handoff GRADE=g1125
    make check-handoff GRADE=g1125
    make grade-compare-handoff GRADE=g1125
    make signoff VARIANT=sp SIGNOFF_FLAGS=--record PNR_THREADS=4
    make eco-count-saturate VARIANT=sp
    make eco-count-saturate-signoff VARIANT=sp SIGNOFF_FLAGS=--record
    make handoff VARIANT=sp
    make check-handoff VARIANT=sp
    make eco-count-saturate-handoff VARIANT=sp
    make eco-count-saturate-check-handoff VARIANT=sp
    make grade-compare-handoff VARIANT=sp
    signoff run signoff/CONFIGURATION.toml -D build=... --release ...
    signoff run signoff/CONFIGURATION.toml -D build=build/sp ... --only drc --seed N ...

Release 1.3's and the grade's DEFs came out byte for byte as in runs r19
and r21. ``lc_slice``, ``lc_top``, ``lc_top-eco1``, ``lc_slice-g1125``,
``lc_top-g1125``, ``lc_slice-sp`` and ``lc_top-eco2`` ended SIGNOFF PASS,
also with ``--release``. ``lc_top-sp`` ended SIGNOFF OPEN on one gate-level
run (below). The figures of both grades and of the base are in run r23's
record; the base's against release 1.3's:

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice, 1.3 / base
     - lc_top, 1.3 / base / with the change
   * - setup slack, func, SS
     - +30.6 / +37.2 ps
     - +30.0 / +28.6 / +28.6 ps
   * - hold slack, func, FF
     - +8.5 / +7.6 ps
     - +8.5 / +7.7 / +7.7 ps
   * - cells synthesized / placed
     - 12,161 / 13,351 and 12,161 / 13,572
     - 20,118 / 31,330, 20,175 / 32,109 and 20,169 / 32,109
   * - spare cells (share of the cells at global placement)
     - 248 (2.0%)
     - 635 (2.4%) and 16 revision twins; 80 used by the change
   * - power on the workload, TT
     - 19.9 / 20.0 mW
     - 111.2 / 110.6 / 110.6 mW, slices included
   * - drop, VDD / VSS
     - 0.143 / 0.151% and 0.164 / 0.161%
     - 1.256 / 1.153% and 1.258 / 1.151%
   * - setup margins, placement / clock tree / global route / detailed route
     - 10 / 10 / 5 / 10 ps at both
     - 5 / 5 / 5 / 20 and 10 / 25 / 5 / 15 ps

The base's hand-off (``build/sp/handoff``) and the changed top's
(``build/sp/eco/count_saturate/handoff``) pass ``make check-handoff``. The
base's LEFs and pin orders equal release 1.3's byte for byte. The changed
top's pin order and stand-alone constraints and every slice view equal the
base's, and its LEF holds the base's PIN blocks and lines with ``VDD`` and
``VSS`` listed first (run r23).

Open or estimated
~~~~~~~~~~~~~~~~~

- ``lc_top-sp``: the locked testbench's ``stale_memory`` run fails on the
  base's synthesized top from one random start, because at power-up the
  target memory can take one random word before the synchronized reset
  reaches the register file. Release 1.3's netlists do the same from that
  start. The specification promises the target words across a core reset
  only, so the design is unchanged and the item stays in
  ``signoff/pending`` (*Design review*, row S6). Closed in 1.5.1.
- The reject count's saturation is shown in the refit engine's unit bench
  only. The wrap of a count in the cycle of a clear stays unrun for release
  1.3 and the base, and the changed top cannot wrap.
- Release 1.3, the grade and the base read the same ``ID``.
- Everything listed as open for 1.3 and 1.4 stays open.

1.4
---

Release 1.4 is release 1.3 and a speed grade of it with ``clk_core`` at
1.125 GHz (``g1125``), for the same slot of the chip floorplan. Release
1.3's layouts, views and function are unchanged. The grade runs release
1.3's RTL and bench and was closed by the layout alone: synthesis and
repair at 888.888 ps with SLVT and sizing, release 1.3's dies and signal
pins kept at both levels, the slice's link and sample port shares moved
from 60% and 70% to 64% and 74%, stage margins derived from the grade's own
correlation, and placement judged by its estimate of the signed-off layout
(``doc/flow.rst``, speed grades; run r20). Every ``set_max_delay`` of both
top modes is bounded at 850 ps at the grade.

The release run (run r21) on a clean clone of commit ec33f85 with an empty
build folder and home folder::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
    make eco-count-clear PNR_THREADS=8
    make eco-count-clear-signoff SIGNOFF_FLAGS=--record
    make signoff GRADE=g1125 SIGNOFF_FLAGS=--record PNR_THREADS=8
    make handoff
    make check-handoff
    make eco-count-clear-handoff
    make eco-count-clear-check-handoff
    make handoff GRADE=g1125
    make check-handoff GRADE=g1125
    make grade-compare-handoff GRADE=g1125
    signoff run signoff/CONFIGURATION.toml -D build=... --release ...
    signoff run signoff/LEVEL-g1125.toml -D build=build/g1125 --only drc --seed N ...

Release 1.3's base and changed top came out byte for byte as in run r19.
``lc_slice``, ``lc_top``, ``lc_top-eco1``, ``lc_slice-g1125`` and
``lc_top-g1125`` ended SIGNOFF PASS, also with ``--release``, and the DRC
draws with seeds 51 to 54 passed at both levels of the grade.

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice, 1.3 / g1125
     - lc_top, 1.3 / g1125
   * - ``clk_core`` period
     - 941.176 / 888.888 ps
     - 941.176 / 888.888 ps
   * - setup slack, func, SS
     - +30.6 / +26.5 ps
     - +30.0 / +48.8 ps
   * - hold slack, func, FF
     - +8.5 / +8.7 ps
     - +8.5 / +9.0 ps
   * - setup slack, shift, SS
     - +4,405 / +4,422 ps
     - +643 / +623 ps
   * - flat timing, setup SS / hold FF
     - 
     - +30.0 / +8.5 and +26.5 / +8.7 ps
   * - SLVT share, placed / final
     - 10.3% / 9.3% and 10.3% / 12.2%
     - 6.5% / 4.7% and 6.3% / 4.5%
   * - cells synthesized / placed
     - 12,161 / 13,351 and 12,468 / 13,748
     - 20,118 / 31,330 and 20,237 / 31,605
   * - cell area, placed
     - 2,062.4 / 2,106.9 um2
     - 4,544.1 / 4,551.2 um2
   * - wire length
     - 66,406 / 66,914 um
     - 359,093 / 361,312 um
   * - power on the workload, TT
     - 19.9 / 20.8 mW
     - 111.2 / 115.5 mW, slices included
   * - drop, VDD / VSS, sign-off
     - 0.143 / 0.151% and 0.165 / 0.191% (limit 0.3%)
     - 1.256 / 1.153% and 1.312 / 1.201% (limit 1.7%)
   * - global route against sign-off, mean / 95th percentile
     - 1.9 / 4.1 and 1.8 / 3.9 ps
     - 3.1 / 8.6 (1.2's top) and 7.6 / 12.3 ps
   * - setup margins, placement / clock tree / global route / detailed route
     - 10 / 10 / 5 / 10 ps at both
     - 5 / 5 / 5 / 20 and 10 / 10 / 5 / 20 ps
   * - hold margins, same stages
     - 10 / 10 / 10 / 5 ps at both
     - 10 / 10 / 10 / 5 ps at both
   * - ``clk_core`` arrival spread over all registers, SS / FF
     - 8.5 / 7.5 and 8.8 / 9.0 ps
     - 26.6 / 12.7 and 28.5 / 18.2 ps

The grade's hand-off (``build/g1125/handoff``) passes ``make
check-handoff``, and ``make grade-compare-handoff`` shows both levels' LEFs
and pin orders byte for byte equal to release 1.3's. Every other view of the
grade differs from release 1.3's, since both levels were placed and routed
again: GDS, netlists, SPEF, Liberty and the stand-alone SDCs, at all corners
and in both modes.

Everything listed as open for 1.3 stays open, and the grade adds its own
items to the README's list: the top's clock-tree margin between two
figures, placement's rule resting on one build at each grade, and a grade
that ``ID`` does not show.

1.3
---

Release 1.3 is the slice of release 1.2 with a changed top. It carries one
functional change, requested by host software: a write of any value to
``EST_COUNTS`` clears the estimator's three outcome counts, a write to
``REFIT_REJECTS`` clears the reject count and keeps the last rejected pair,
and ``ID`` reads 0x4C430002 (1.2: 0x4C430001). ``doc/interface.rst`` gives
the behaviour, the outcome of a count event in the cycle of a clear, and
which release carries which.

The change was made on release 1.2's routed and filled top, with its
placement frozen (``eco/count_clear``): its cones were synthesized with the
top's own settings and patched into the layout, 250 cells added and 151
removed, 593 nets routed again, no cell moved and no flop, port, SRAM,
constraint or clock changed. The slice's GDS, views and places are those of
1.2, byte for byte.

The release run (run r19) rebuilt release 1.2 from a clean clone of commit
8c281c7 with an empty build folder and home folder, byte for byte as a
rebuild of 1.2's commit, made the ECO, and signed off::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
    make eco-count-clear PNR_THREADS=8
    make eco-count-clear-signoff SIGNOFF_FLAGS=--record
    make handoff
    make check-handoff
    make eco-count-clear-handoff
    make eco-count-clear-check-handoff
    signoff run signoff/LEVEL.toml -D build=build --release ...

``lc_slice``, ``lc_top`` and the changed top (``lc_top-eco1``) ended SIGNOFF
PASS, also with ``--release``. The changed top's frozen check passed with
the 151 removed cells as its only exceptions, and its equivalence check
proved the final netlist against the new synthesis. A fault check added
after run r19 plants 14 mutants of the change, all of which the bench of
commit 59be364 catches; that commit's release chain passed again on a clean
clone (run r19b).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 top
     - 1.3 top
   * - setup slack, func, SS / TT / FF
     - +30.0 / +145.6 / +197.9 ps
     - +30.0 / +145.1 / +197.8 ps
   * - hold slack, func, SS / TT / FF
     - +22.8 / +12.9 / +8.5 ps
     - +22.8 / +12.9 / +8.5 ps
   * - flat timing, setup at SS / hold at FF
     - +30.0 / +8.5 ps
     - +30.0 / +8.5 ps
   * - placed cells of its own, cell area
     - 31,231, 4,537.6 um2
     - 31,330, 4,544.1 um2
   * - power on the workload, TT (estimate)
     - 111.23 mW
     - 111.24 mW

Hand-off of 1.3 (``make eco-count-clear-handoff``, in
``build/eco/count_clear/handoff``): the slice's files and the top's LEF and
pin order are 1.2's byte for byte. The top's stand-alone SDCs hold 1.2's
commands and figures, but the port delays of ``clk_core`` and ``clk_bus``
count from another reference register, the one nearest the changed layout's
mean clock arrival. The top's netlists, GDS, Liberty and SPEF are new; its
port figures moved by up to 2.25 ps from 1.2's (``nbr_in`` setup at SS).
Everything listed as open for 1.2 stays open.

1.2
---

Release 1.2 replaces 1.1 for chip integration and as the flow group's
baseline. It changes no RTL (still frozen at 65223b1). Its layer RC and
stage margins come from the layouts that they make:

- The layer RC is fitted on each net's relative error and stands at a fixed
  point: every fitted value lies within 5% of a fit of the release layouts,
  which ``make check-layer-rc`` and the hand-off baseline check (run r17).
- Every stage margin is set by one rule from how far that stage's slack lies
  above the signed-off slack on the release run's own layout, and
  ``make margins-derived`` checks them (doc/flow.rst, "Stage margins and
  correlation"). Most margins fell: the clock tree's setup margin from 30 to
  10 ps (slice) and 5 ps (top), for example, and hold at detailed route from
  6 to 5 ps, while placement now carries the clock tree's margins and
  repairs hold with ideal clocks.
- The top's port buffers are held beside their ports after placement, which
  keeps its timing views within 0.65 ps of its layout.
- Sign-off takes the build folder as a variable, so a build in another
  folder inside the checkout (or linked from it) times the slice's views
  from its own layout and finds the slice's own run.
- A testbench of the slice on its own ports catches four mutants that the
  top's bench cannot see.

The release run (run r18) rebuilt both levels from a clean clone of commit
2a3a4e8 with an empty build folder and an empty home folder, signed them
off and recorded the figures, built and checked the hand-off views, ran
sign-off with ``--release`` at each level and four further DRC draws::

    make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
    make handoff
    make check-handoff
    signoff run signoff/lc_slice.toml -D build=build --release --out build/signoff/release-lc_slice
    signoff run signoff/lc_top.toml -D build=build --release --out build/signoff/release-lc_top
    signoff run signoff/LEVEL.toml -D build=build --only drc --seed N --out build/signoff/drc-seedN-LEVEL

Both levels ended SIGNOFF PASS in ``make signoff``, whose own checks all
passed, and again with ``--release``, with ``signoff/pending`` empty. A
second clean clone built with ``BUILD`` in another folder gave the same
layouts and figures.

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - setup slack, func, SS
     - +30.6 ps (1.1: +48.0)
     - +30.0 ps (1.1: +70.9)
   * - hold slack, func, FF
     - +8.5 ps (1.1: +12.4)
     - +8.5 ps (1.1: +10.7)
   * - flat timing, both levels
     - 
     - setup +30.0 ps (SS), hold +8.5 ps (FF)
   * - global route against sign-off, mean / 95th percentile
     - 1.9 / 4.1 ps
     - 3.1 / 8.6 ps (1.1: 10.1 / 15.2)
   * - static drop, VDD / VSS (estimate)
     - 0.143% / 0.151%
     - 1.256% / 1.153%
   * - power on the workload, TT (estimate)
     - 19.9 mW
     - 111.2 mW, slices included
   * - placed cells
     - 13,351 (1.1: 13,740)
     - 31,231 of its own (1.1: 33,391), 84,635 in all
   * - SLVT share
     - 9.3%
     - 4.6%

The lower margins cost slack and gave back cells: the slice's setup slack
fell by 17 ps and its hold by 4 ps, the top's setup by 41 ps and its hold
by 2 ps, and the die holds 3,716 fewer placed cells. Hold at FF is thinner
than in 1.1 at both levels. The top's port buffers are now held beside
their ports after placement, which keeps its timing views within 0.65 ps of
its layout.

1.1
---

Release 1.1 replaces 1.0 for chip integration and as the flow group's
baseline. In 1.0 the slice's timing views were optimistic at its ports by up
to 12 ps and failed their hand-off check, and the baseline's layer-RC
extraction came from a folder outside the repository. Release 1.1 changes
three things, and no RTL:

- The slice's Liberty is timed from sign-off's own extraction of the routed
  slice (``signoff run --only parasitics``), which the top is then built and
  signed off with (run r14).
- The slice takes ``scan_en`` between 2% and 70% of the period, so the top
  keeps 20% to bring it across the die to the four slices. The top's port
  budget for ``scan_en`` is unchanged.
- ``make handoff`` extracts the signed-off layouts itself and gives the
  baseline the error of the layer RC in use against them.

The release run (run r16) rebuilt both levels from a clean clone of commit
cf7ba71 with an empty build folder, signed them off, built and checked the
hand-off views, and ran sign-off with ``--release`` at each level::

    make signoff PNR_THREADS=8
    make handoff
    make check-handoff
    signoff run signoff/lc_slice.toml --release --out build/signoff/release-lc_slice
    signoff run signoff/lc_top.toml --release --out build/signoff/release-lc_top

Both levels ended SIGNOFF PASS in ``make signoff``, whose own checks all
passed, and again with ``--release``, with ``signoff/pending`` empty.
``make handoff`` built every view, and ``make check-handoff`` passed every
check. The layouts and figures are those of the closing run at commit
6c1ad81 (run r15).

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - setup slack, func, SS
     - +48.0 ps
     - +70.9 ps
   * - hold slack, func, FF
     - +12.4 ps
     - +10.7 ps
   * - flat timing, both levels
     - 
     - setup +51.9 ps (SS), hold +10.7 ps (FF)
   * - static drop, VDD / VSS (estimate)
     - 0.154% / 0.157%
     - 1.261% / 1.153%
   * - power on the workload, TT (estimate)
     - 20.0 mW
     - 111.2 mW, slices included
   * - placed cells
     - 13,740
     - 33,391 (88,351 with four slices)
   * - correlation, mean and 95th percentile
     - 2.0 and 4.0 ps
     - 10.1 and 15.2 ps

The limits that the block is signed off to are those of 1.0 (below), and
the hand-off contents are the same, with ``baseline/layer_rc`` now holding
the release layouts' extraction, the table of the values in use against it
(``fit.txt``) and a new fit of it (``layer_rc_refit.tcl``).

Open or estimated in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The layer RC in use was fitted in run r08. Against the release layouts
  its M6 capacitance is 32% above a new fit's, though its overall error is
  the same (22.2% in capacitance). It was not fitted again.
- DRC is judged on a draw of 10 um windows at each level, with four more
  draws per level (run r16). Windows that no draw took are not checked.
- The SRAMs have typical-only timing views and no layout, so SRAM paths,
  power and the static drop are estimates, and the GDS holds the SRAMs as
  empty cells.
- Surviving mutants, the four-state reset of data outputs, scan capture and
  thin fast-corner hold, as the README lists.

1.0
---

Release 1.0 hands Levanter-LC to chip integration, and its flow to the flow
group as the ASAP7 baseline. The release run (run r13) rebuilt both levels
from a clean clone of commit 7694413 with an empty build folder,
signed them off, built and checked the hand-off views, and ran sign-off with
``--release`` at each level::

    make signoff PNR_THREADS=8
    make handoff
    make check-handoff
    signoff run signoff/lc_slice.toml --release --out build/signoff/release-lc_slice
    signoff run signoff/lc_top.toml --release --out build/signoff/release-lc_top

Both levels ended SIGNOFF PASS in ``make signoff``, whose own checks all
passed, and again with ``--release``, with ``signoff/pending`` empty. The
layouts and figures equal those of the closing run at commit da175f1 (run
r12), whose DEFs and netlists are byte for byte the same. ``make handoff``
built every view, and ``make check-handoff`` passed every check but the
slice's timing views (below).

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - setup slack, func, SS
     - +45.6 ps
     - +38.8 ps
   * - hold slack, func, FF
     - +10.6 ps
     - +13.2 ps
   * - static drop, VDD / VSS (estimate)
     - 0.136% / 0.131%
     - 1.261% / 1.152%
   * - power on the workload, TT (estimate)
     - 20.0 mW
     - 111.4 mW, slices included
   * - placed cells
     - 13,399
     - 32,880 (86,476 with four slices)
   * - correlation, mean and 95th percentile
     - 3.6 and 8.1 ps
     - 4.0 and 10.5 ps

What the block is signed off to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are signed off by the sign-off command with the locked limits
of the specification as they stand since RTL freeze:

.. list-table::
   :header-rows: 1

   * - limit
     - lc_slice
     - lc_top
   * - ``clk_core`` period, setup at SS and hold at SS and FF, 5% derates
     - 0.941176 ns
     - 0.941176 ns (``clk_bus`` 1 ns, ``clk_reg`` 10 ns)
   * - modes
     - ``func``, ``shift``
     - ``func``, ``shift``
   * - static drop, share of the 2% per rail
     - 0.3%
     - 1.7%
   * - cells, ceiling at twice the planned size
     - 24,400
     - 40,400
   * - die area, frozen outline
     - 5,641 um2
     - 40,520 um2
   * - SLVT share, coverage, mutants
     - 28%, 90%, 85% / 70%
     - 28%, 90%, 85% / 70%

Open or estimated
~~~~~~~~~~~~~~~~~

- DRC is judged on a draw of 10 um windows at each level; four more draws
  per level passed (run r12). Windows that no draw took are not checked.
- The SRAMs have typical-only timing views and no layout, so SRAM paths,
  power and the static drop are estimates, and the GDS holds the SRAMs as
  empty cells.
- The slice's timing views are written from the router's extraction, which
  gives the cuts no resistance. Against a timing of the final netlist with
  sign-off's parasitics they are optimistic at the slice's ports by up to
  9.1, 10.5 and 11.9 ps at SS, TT and FF (worst at ``scan_en``), so
  ``make check-handoff`` fails on the slice's Liberty. The top's sign-off
  reads these views; flat timing of both netlists with sign-off's
  parasitics passes with +38.8 ps of setup at SS and +10.6 ps of hold at FF
  (run r12). Views written from an extraction that gives the cuts their
  resistance passed the check, but the top then missed its clock-tree
  stage's setup margin on ``scan_en`` into the slices (+10.0 ps against
  30), so that change is not in this release.
- The baseline's layer-RC extraction and fit report are those of run r08,
  kept outside the repository; ``make fit-layer-rc`` makes them again from
  routed layouts, but a fit of this release's layouts gives other values
  than the committed ones.
- Surviving mutants, the four-state reset of data outputs, scan capture and
  thin fast-corner hold, as the README lists.

Hand-off contents
~~~~~~~~~~~~~~~~~

``make handoff`` writes ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``lc_top/``, ``lc_slice/``
     - GDS (the top's with the slices and fill merged), LEF abstract,
       Liberty at SS, TT and FF, final netlist, SPEF at SS, TT and FF,
       stand-alone SDC for ``func`` and ``shift``, pin order
   * - ``baseline/``
     - technology set-up and its cell lists and SLVT cap, the fitted layer
       RC with its extraction and fit report, each level's stage margins
       with the closing run's correlation, and the constraints
   * - ``MANIFEST.tsv``
     - every file with its size, SHA-256, the make target and the commit
       that built it
