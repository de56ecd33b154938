Integration notes
=================

The emulator ASIC carries four ``lc_top`` blocks side by side, each passing a
neighbour's 528-bit bus from its west edge to its east edge. Each block is
hardened with its own four ``lc_slice`` instances inside and is delivered as
views only. This page gives what the chip level can rely on at the block's
edge and what it must provide. What the ports do cycle by cycle is specified
in *Levanter-LC interface*.

Views
-----

``make handoff`` writes every view from the signed-off layouts into
``build/handoff``, with a manifest (``MANIFEST.tsv``) that lists each file
and where it came from. That is release 1.2. Release 1.3, the one to
integrate, is the same slice with the changed top of the count_clear ECO
(``doc/releases.rst``): ``make eco-count-clear-handoff`` writes it into
``build/eco/count_clear/handoff`` with the same files, and
``make eco-count-clear-check-handoff`` shows the slice's files and the top's
LEF and pin order to be release 1.2's byte for byte (run r19). A chip
already laid out with release 1.2's abstract takes 1.3 without a change of
floorplan or routing to the block; its timing must be redone with 1.3's
Liberty, whose port figures differ from 1.2's by up to 2.25 ps. Software
tells the two apart by ``ID`` (0x4C430001 and 0x4C430002).

Release 1.4 adds a speed grade of release 1.3 with ``clk_core`` at
1.125 GHz (``g1125``), for the same slot of the chip floorplan. Its views
come from ``make handoff GRADE=g1125`` in ``build/g1125/handoff``, with the
same files and manifest. ``make grade-compare-handoff GRADE=g1125`` shows
both levels' LEFs and pin orders byte for byte equal to release 1.3's (run
r21). Every other view of the grade differs, since both levels were placed
and routed again from their own synthesis: GDS, netlists, SPEF, Liberty and
the stand-alone SDCs, whose ``clk_core`` period is 888.888 ps and whose
``set_max_delay`` bound is 850 ps. A chip floorplan and its routing to the
block take either grade unchanged, and its timing must use the views of the
grade that it places. Both grades have the same RTL, so ``ID`` reads
0x4C430002 in both and software cannot tell them apart.

Release 1.5 adds a spare-cell base of release 1.3 at 1.0625 GHz
(``make handoff VARIANT=sp``, views in ``build/sp/handoff``), built so that a
late fix needs new masks for M1 to M4 and their vias only, and the first
such fix, the change ``count_saturate``, which stops the four event counts
at all ones (``make eco-count-saturate-handoff VARIANT=sp``, views in
``build/sp/eco/count_saturate/handoff``). Both take the same slot: ``make
grade-compare-handoff VARIANT=sp`` shows the base's LEFs and pin orders
equal to release 1.3's byte for byte, and ``make
eco-count-saturate-check-handoff VARIANT=sp`` shows the changed top's pin
order and stand-alone constraints and every slice view equal to the base's,
and its LEF equal to the base's and release 1.3's but for the order of its
PIN blocks: the changed top is read back from DEF, which lists the supply
pins first, so its abstract lists ``VDD`` and ``VSS`` first, with the same
shapes. A chip that takes 1.5 takes the base's views. A chip built with the
base's masks takes the change by new masks for M1, V1, M2, V2, M3, V3 and M4
alone, and its timing must then be redone with the changed top's Liberty
and parasitics. Cells, fill, taps and every layer from V4 up stay the
base's.

Release 1.5.1 corrects a testbench run and changes no view: its hand-offs
equal release 1.5's but for the time stamps in GDS and SPEF files (run
r24), so a chip keeps the views it took from 1.5.

Software tells the builds apart by ``ID`` as far as their functions differ.
Release 1.3, the 1.125 GHz grade and the base all read 0x4C430002, since
they share one function. The changed top reads 0x4C430003. A chip's records
must therefore name the grade and whether the block is the base by the
views that were placed, since neither the grade nor the base can be told
from release 1.3 on silicon. The grade has no spare cells and cannot take a
metal-only change.

.. list-table::
   :header-rows: 1

   * - build
     - ``clk_core``
     - ``ID``
     - views
     - sign-off
   * - release 1.3
     - 1.0625 GHz, 941.176 ps
     - 0x4C430002
     - ``build/eco/count_clear/handoff``
     - ``lc_slice``, ``lc_top-eco1``
   * - ``g1125``
     - 1.125 GHz, 888.888 ps
     - 0x4C430002
     - ``build/g1125/handoff``
     - ``lc_slice-g1125``, ``lc_top-g1125``
   * - 1.5, spare-cell base
     - 1.0625 GHz, 941.176 ps
     - 0x4C430002
     - ``build/sp/handoff``
     - ``lc_slice-sp``, ``lc_top-sp``
   * - 1.5 with ``count_saturate``
     - 1.0625 GHz, 941.176 ps
     - 0x4C430003
     - ``build/sp/eco/count_saturate/handoff``
     - ``lc_slice-sp``, ``lc_top-eco2``

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``lc_top/lc_top.gds``
     - layout, the slices merged in, the SRAMs as empty cells
   * - ``lc_top/lc_top.lef``
     - abstract: M1 to M7 covered whole, the M8 and M9 straps as drawn
   * - ``lc_top/lc_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, written from the signed-off parasitics
   * - ``lc_top/lc_top.v``, ``lc_top.pg.v``
     - netlist as sign-off wrote it, without and with supply pins
   * - ``lc_top/lc_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner (ASAP7 has one set of extraction rules, so
       the three are the same)
   * - ``lc_top/lc_top.func.sdc``, ``lc_top.shift.sdc``
     - stand-alone constraints of each mode, numbers only
   * - ``lc_top/lc_top_pins.csv``
     - every pin with its direction, edge, layer, order along the edge and position
   * - ``lc_slice/``
     - the same set for the slice
   * - ``baseline/``
     - the flow's technology set-up, layer RC, stage margins and constraints
       (see *Layout flow*)

The chip level needs only ``lc_top``. The slice's files are there for flat
timing and for reading the top's views.

Straps
------

Tie ``cfg_block_id[1:0]`` to a different value on each of the four blocks
(0 to 3). The Gaussian generators fold it into their seeds, so blocks that
share a host seed still add independent noise. The state is loaded while the
core reset is held and on ``cfg_reseed``, so the strap must not change while
the block runs. It is timed as a ``clk_core`` input with 20% of the period
(188 ps) outside the block. Its pins stand on the north edge above the channel cross, beside ``clk_core``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - period, func
     - period, shift
     - setup / hold uncertainty
     - contents
   * - ``clk_core``
     - north, above the channel cross
     - 941.176 ps (888.888 ps at ``g1125``)
     - 10 ns
     - 30 / 8 ps
     - slices, estimator, refit engine, target SRAMs, core end of the
       register handshake
   * - ``clk_bus``
     - west
     - 1000 ps
     - 10 ns
     - 30 / 8 ps
     - the two bus register stages
   * - ``clk_reg``
     - north
     - 10 ns
     - 10 ns
     - 300 / 8 ps
     - register port and its end of the handshake

The three clocks are asynchronous to one another. None is divided or made
inside the block. Each must run while its reset is held, because every reset
is synchronized on its own clock. Timing was signed off in both modes at SS
(0.63 V, 100 C) and FF, with 5% on-chip variation on cells and wires.

Every port budget counts from the mean clock arrival at the block's own
registers of that clock, not from the clock pin. The chip's clock tree must
therefore treat each clock pin of ``lc_top`` as a sink whose insertion delay
is the one its Liberty gives, and balance it so that the block's registers
are clocked with the chip registers that drive and capture its ports (the
fading engine's, the formatter's and the host's). Inside the block the
clock tree reaches the slices' registers together with the top's own, and
the remaining spread is given with the release figures below.

Insertion delay from each clock pin to the registers. The slice's figures
are its Liberty's clock-tree path arcs, earliest to latest at 40 ps input
transition; the top's are sign-off's mean clock arrival at the registers of
each clock, with the slices' registers included for ``clk_core`` (ps,
release 1.3 in run r19 and ``g1125`` in run r21; release 1.2's top read
258.9, 191.9 and 154.1 for ``clk_core``, and the same for the other clocks
to 0.1 ps). The chip's tree must give each grade's clock pins the insertion
that its own Liberty gives; the ``g1125`` top's ``clk_core`` sits 7.6 ps
later at SS than release 1.3's, and its ``clk_bus`` 4.6 ps earlier.

.. list-table::
   :header-rows: 1

   * - view and clock
     - SS
     - TT
     - FF
   * - ``lc_slice``, ``clk_core``, release 1.3
     - 133.0 to 155.1
     - 101.1 to 118.3
     - 82.1 to 97.8
   * - ``lc_slice``, ``clk_core``, ``g1125``
     - 132.5 to 155.1
     - 100.0 to 119.0
     - 81.4 to 98.4
   * - ``lc_top``, ``clk_core``, release 1.3 / ``g1125``
     - 259.1 / 266.7
     - 192.0 / 199.9
     - 154.2 / 162.0
   * - ``lc_top``, ``clk_bus``, release 1.3 / ``g1125``
     - 176.8 / 172.2
     - 134.4 / 134.3
     - 110.8 / 113.4
   * - ``lc_top``, ``clk_reg``, release 1.3 / ``g1125``
     - 61.6 / 60.9
     - 45.7 / 45.2
     - 36.7 / 36.3

The neighbour bus needs care at the chip level. Each block meets 450 ps of
outside delay on ``nbr_in`` and on ``nbr_out``, but the two budgets of an
abutted pair are not a split of one period. The sending block may take up
to 520 ps (the period less 450 ps and the 30 ps uncertainty) to bring data
to its ``nbr_out`` pin, while the receiving block assumes the data at its
``nbr_in`` pin within 450 ps of its own clock. The abutted path from
one block's second bus stage to the next block's first stage must therefore
be timed at the chip level with both blocks' Liberty, and ``clk_bus`` must be
balanced between neighbouring blocks' bus registers.

Resets
------

Each of ``rst_core_n``, ``rst_bus_n`` and ``rst_reg_n`` is active low,
asynchronous and independent of the others. Each enters only its own
synchronizer, which asserts at once and releases on its clock. The chip must
hold a reset for at least 8 cycles of its clock with that clock running, and
must assert all three at power-up. The wire from each reset pin to its
synchronizer is bounded at 900 ps, and no release timing is asked of the
chip. The block's behaviour for each reset alone:

.. list-table::
   :header-rows: 1

   * - reset
     - ports while it is held
     - ports after it ends
     - kept
   * - ``rst_core_n``
     - ``impN_valid`` low, link sums dropped. ``impN_i``, ``impN_q`` and
       ``impN_ant`` hold their last value. The register port keeps working,
       and every access that reaches the core gets ``reg_err`` with no effect
       (a read returns 0). ``nbr_out`` is not affected.
     - A link sum captured at the 7th ``clk_core`` edge after the pin rises
       is processed, one at the 6th is dropped. A register access that
       reaches the core from the 5th edge on is served. No profile is valid,
       so every sample passes unchanged until the host commits targets or
       issues ``REFIT_CMD``.
     - factor and target memory contents, register port and handshake
   * - ``rst_reg_n``
     - ``reg_ack`` and ``reg_err`` low, ``reg_rdata`` 0, ``reg_req``
       ignored. Both ends of the handshake return to idle.
     - ``reg_req`` sampled at the 5th ``clk_reg`` edge after the pin rises
       starts an access. The core end leaves reset at the 5th ``clk_core``
       edge.
     - all core state and configuration, the sample path
   * - ``rst_bus_n``
     - ``nbr_out`` is 0 from the 3rd ``clk_bus`` edge after the pin falls.
     - ``nbr_in`` captured at the 5th ``clk_bus`` edge after the pin rises
       reaches ``nbr_out`` two cycles later.
     - everything else

The impaired-sample data outputs are not reset and are undefined until the
first valid sample after power-up. Our four-state check confirms that
``impN_valid``, ``reg_ack``, ``reg_err`` and ``nbr_out`` are known after each
reset alone. It does not judge the data outputs.

Port timing
-----------

Each port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load
(``[[timing.port]]`` entries of ``signoff/lc_top.toml`` and the constraints).
A chip driver that is weaker, or a load above 10 fF, must be timed again with
the block's Liberty. The delays below are outside the block, counted from the
clock's mean arrival at the block's registers. Every minimum delay is 0.
The budgets are absolute and the same at both grades, since the
neighbours' delays do not shrink with this block's clock. Only the
``cfg_block_id`` strap and the scan ports count in shares of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - func
     - shift
   * - ``lnkN_valid``, ``lnkN_i``, ``lnkN_q``, ``lnkN_ant``, ``lnkN_tag``
     - north, over slice N's column
     - clk_core
     - input 376 ps
     - input 5 ns
   * - ``impN_valid``, ``impN_i``, ``impN_q``, ``impN_ant``
     - south, under slice N's column
     - clk_core
     - output 470 ps
     - output 5 ns
   * - ``nbr_in``
     - west
     - clk_bus
     - input 450 ps
     - input 5 ns
   * - ``nbr_out``
     - east
     - clk_bus
     - output 450 ps
     - output 5 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - north
     - clk_reg
     - input 4 ns
     - input 5 ns
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - north
     - clk_reg
     - output 4 ns
     - output 5 ns
   * - ``cfg_block_id``
     - north
     - clk_core
     - input 188 ps (178 ps at ``g1125``)
     - input 5 ns
   * - ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``
     - north
     - clk_core
     - half the period
     - 5 ns, ``scan_en`` held at 1
   * - ``scan_en_bus``, ``scan_in[10:11]``, ``scan_out[10:11]``
     - north
     - clk_bus
     - half the period
     - 5 ns, ``scan_en_bus`` held at 1
   * - ``scan_en_reg``, ``scan_in[12]``, ``scan_out[12]``
     - north
     - clk_reg
     - half the period
     - 5 ns, ``scan_en_reg`` held at 1
   * - ``rst_core_n``, ``rst_bus_n``, ``rst_reg_n``
     - north, west, north
     - none
     - at most 900 ps to the synchronizer
     - as in func

In the functional mode the three scan enables must be held at 0.

Bus abutment
------------

``nbr_in`` enters on the west edge and ``nbr_out`` leaves on the east edge,
both on M6, in the neighbour's bit order with bit 0 lowest. Bit k of both
buses stands at exactly the same height, so a block abutted to the east of
another meets every bit without a jog. The pins lie within the height of the
north row of slices, where the bus crosses the block on M6. Their pitch is
0.128 um (two M6 tracks), except that a position facing one of the grid's M6
straps is skipped, so that every bit keeps a free track into the block.
The exact heights are in ``lc_top_pins.csv``, and they move whenever the
grid's M6 straps move. ``clk_bus`` and ``rst_bus_n`` also enter on the west
edge. Between ``nbr_in`` and ``nbr_out`` there are exactly two registers on
``clk_bus`` and no other logic.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps, 1.4 um wide, vertical and running the whole core height, with each net
every 5 um and the two nets alternating. Sign-off fed the block at points
that stand for the ASIC's bumps (``signoff/lc_top.power.toml``, written by
``scripts/power_sources.py`` from the final DEF). Each rail has 16 um bumps on
a 50 um grid, the VSS grid offset by half a pitch in both directions, the two
grids centred on the die, and only bumps whose pad lies wholly on the die
kept. On the 203.904 x 198.720 um die this gives 16 bumps per rail, VDD
centred at x = 39.452 + 50i um and y = 36.860 + 50j um, VSS at
x = 14.452 + 50i um and y = 11.860 + 50j um (i and j from 0 to 3). Each bump
feeds three points on every M9 strap of its net under its pad, at its centre
height and 7 um above and below it.

The static drop limit of 2% of the supply per rail is shared out inside the
block, 1.7% for the top's grid and 0.3% for each slice's, counted from the
feed points. The chip's grid must therefore hold each of these bump positions
at the nominal supply, with the chip's own drop budgeted outside the block's
2%, and must give at least these feed points (or a denser bump grid) with the
current of the release figures below, about a sixteenth of a rail's current
at each bump. Each slice draws its current through its own M5 supply pins,
which the top's M6 straps cross in VDD and VSS pairs.

Layers over the block
---------------------

.. list-table::
   :header-rows: 1

   * - layer
     - lc_top
     - lc_slice
   * - M1
     - supply rails
     - supply rails
   * - M2
     - supply rails, signals
     - supply rails, signals
   * - M3, M4
     - signals
     - signals
   * - M5
     - signals, supply straps (0.12 um every 2.88 um) in the top's rows
     - signals, supply straps that are also the supply pins
   * - M6
     - signals (the bus over the north slices), VDD and VSS strap pairs
     - not used
   * - M7
     - signals, supply straps (0.544 um, each net every 5 um)
     - not used
   * - M8
     - VDD and VSS strap pairs (1.6 um)
     - not used
   * - M9
     - supply straps (1.4 um), the block's supply pins
     - not used

Nothing on M1 to M7 is free over the block, and its LEF covers those layers
whole. M8 and M9 carry only the grid, and the LEF keeps their straps as
drawn, so the gaps between straps are open in the abstract. No chip wire in
those gaps was part of the block's sign-off.

Scan
----

Thirteen chains run through every flop but the eight asynchronous flops of
the four reset synchronizers, 14,138 scan flops in all (run r07). Chains never
mix clock domains, so no lockup latch is needed. In shift, each clock runs at
100 MHz from its own port with its domain's scan enable high. Lengths are as
the scan shift check traced them on the final netlists.

.. list-table::
   :header-rows: 1

   * - chains
     - logic
     - clock
     - scan enable
     - length (flops)
   * - 0 to 7
     - slice N holds chains 2N and 2N+1
     - clk_core
     - ``scan_en``
     - 1,123 (even chains), 1,122 (odd chains)
   * - 8, 9
     - the top's core logic
     - clk_core
     - ``scan_en``
     - 2,007 each
   * - 10, 11
     - bus stages and the plain flops of the bus reset synchronizer
     - clk_bus
     - ``scan_en_bus``
     - 529 each
   * - 12
     - register port
     - clk_reg
     - ``scan_en_reg``
     - 86

Chains are stitched by location, so the order of flops and the number of
inversions along each chain come from the layout. The scan shift check writes
both for every chain into ``build/checks/scan_lc_top/chains.json``, and a
tester must take them from the release run's file. Only shift has been
checked. No capture mode was signed off, and no test patterns have been made.

What rests on the SRAMs' typical-only views
-------------------------------------------

The factor SRAMs (``fakeram7_256x32``, three per slice) and the target SRAMs
(``fakeram_256x128``, two in the top) come with a typical view only, which
serves every corner, and with no layout. Three results rest on them and are
estimates:

- Timing of paths into and out of the SRAMs. Their delays carry 10% each way
  and their setup and hold checks 10% more, at every corner.
- Power. Sign-off's figure on the workload at TT takes the SRAMs from their
  views (13.5 mW of the slice's 20.0 mW in run r07). The drop budget was
  planned with the specification's 1.5 mW per 256x32 and 4 mW per 256x128
  SRAM.
- Static drop, which follows from that power, and in which the SRAMs' own
  supply networks do not appear.

The GDS holds the SRAMs as empty cells of their names, so their layout must
come from elsewhere before a chip-level DRC or LVS, and no DRC or LVS has
covered them.

Figures of the release run
--------------------------

The figures come from the release run of 1.3 (run r19), for release 1.3's
top; its slice is 1.2's, and the figures of 1.2's top are in
``doc/releases.rst``. Run r21 rebuilt the same layouts and figures. The
1.125 GHz grade's figures are those of run r21:

.. list-table::
   :header-rows: 1

   * - figure, ``g1125``
     - lc_slice
     - lc_top
   * - setup slack, func, SS / hold slack, func, FF
     - +26.5 / +8.7 ps
     - +48.8 / +9.0 ps
   * - setup slack, shift, SS
     - +4,422 ps
     - +623 ps
   * - flat timing, top with its slices in place
     - 
     - setup +26.5 ps (SS), hold +8.7 ps (FF)
   * - ``clk_core`` arrival spread over all registers
     - 8.8 ps (SS), 9.0 ps (FF)
     - 28.5 ps (SS), 18.2 ps (FF)
   * - power on the workload, TT (estimate)
     - 20.8 mW
     - 115.5 mW, slices included
   * - static drop, sign-off (estimate)
     - 0.165% VDD, 0.191% VSS
     - 1.312% VDD, 1.201% VSS
   * - static drop, own check with the slices' current spread (estimate)
     - 
     - 0.630% VDD, 0.726% VSS

Release 1.3's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - setup slack, func, SS
     - +30.6 ps
     - +30.0 ps
   * - hold slack, func, FF
     - +8.5 ps
     - +8.5 ps
   * - setup slack, shift, SS
     - +4,405 ps
     - +643 ps
   * - flat timing, top with its slices in place
     - 
     - setup +30.0 ps (SS), hold +8.5 ps (FF)
   * - ``clk_core`` arrival spread over all registers
     - 8.5 ps (SS), 7.5 ps (FF)
     - 26.6 ps (SS), 12.7 ps (FF)
   * - power on the workload, TT (estimate)
     - 19.9 mW
     - 111.2 mW, slices included
   * - current per rail at 0.7 V (estimate)
     - 28.5 mA
     - 159 mA
   * - static drop, sign-off (estimate)
     - 0.143% VDD, 0.151% VSS
     - 1.256% VDD, 1.153% VSS
   * - static drop, own check with the slices' current spread (estimate)
     - 
     - 0.591% VDD, 0.743% VSS, on release 1.2's top (not run on 1.3's)

Not signed off or only estimated
--------------------------------

- Everything that rests on the SRAMs' typical-only views, as above.
- The top's sign-off reads the slices through their Liberty views, which
  are timed from sign-off's extraction and agree with the slice's layout
  within 2 ps at its ports (``make check-handoff``, run r19). Flat timing of
  both netlists covers the rest (+30.0 ps setup at SS, +8.5 ps hold at FF,
  run r19 on release 1.3's top).
- Power and current come from one workload of the testbench at TT.
- DRC runs on a sample of windows at each level (36 of 63 in the slice, 84 of
  420 in the top), with four further draws at each level (run r18) and
  four on release 1.3's top (run r19) and four at each level of the grade
  (run r21). Sign-off's reports do not name the
  windows a draw took, so the windows checked in all are not known.
- Hold at FF is thin at both levels (the release figures above).
- The four-state reset check covers the control outputs only.
- Scan covers shift only, with no capture mode and no patterns.
