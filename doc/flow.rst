Layout flow
===========

Levanter-LC is built by a flow of our own on the installed ASAP7 platform:
synthesis, a technology set-up that tightens the kit, and eighteen layout
stages, each a short Tcl script of OpenROAD commands that the router runs.
The same scripts build both levels. The slice (``lc_slice``) is built first,
and the top (``lc_top``) then places four copies of it from the slice's
abstract and timing views. What differs between the levels lives in
``flow/lc_slice/settings.tcl`` and ``flow/lc_top/settings.tcl``, arranged by
stage, and in the few level scripts that the floorplan needs (outline, pins,
macros, power grid). Which tool runs each step, and its version, is given in
``tools/README.rst``.

The flow group takes this flow as its ASAP7 baseline: the technology set-up
and its cell lists, the fitted layer RC, the stage margins and the
constraints. ``make handoff`` copies them into ``build/handoff/baseline``
together with the fit's extraction and the correlation of the final run.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make tech``
     - technology set-up in ``build/tech``
   * - ``make synth``
     - netlist of each level in ``build/LEVEL/synth``
   * - ``make place-LEVEL``
     - stages 1 to 10 and the placed timing report
   * - ``make views-lc_slice``
     - the slice's LEF and its Liberty at SS, TT and FF
   * - ``make route-LEVEL``
     - stages 11 to 17, the final database and the GDS
   * - ``make signoff``
     - both levels from the RTL to GDS, sign-off of each level and every own
       check
   * - ``make fit-layer-rc``
     - a new layer RC fit from the routed layouts (run by hand)
   * - ``make handoff``
     - the views and the baseline in ``build/handoff``

The router runs on ``PNR_THREADS`` threads, 6 unless make is told otherwise.
Synthesis and the equivalence checker use four (``tools/tools.mk``), the
layer RC fit four and the own timing checks two.

Stages and their files
----------------------

Every layout stage is started by the ``run_stage`` rule of ``flow/flow.mk``
through ``flow/stage.tcl``. That wrapper sets the thread count, reads the
technology set-up and the level's settings, loads the previous stage's
database, sources the stage script and saves three files under
``build/LEVEL/pnr``: the database (``NAME.odb``), a DEF and a netlist of the
same name. The log goes to ``logs/NAME.log`` and the stage's figures to
``reports/NAME.rpt``. Any Tcl error ends the stage with a failure.

A stage is redone only when the content of its inputs changes. Before a
stage runs, make hashes its script, the common inputs (``stage.tcl``, the
technology set-up with its layer RC, the level's settings), any stage inputs
(constraints, timing loaders, the slice's views at the top) and the previous
database, and compares the hash with the one kept beside the saved database
(``NAME.sha256``). A new time stamp alone redoes nothing, and a stage whose
output comes out byte for byte the same stops the chain there. The technology
set-up, synthesis and the equivalence runs are kept the same way by the
``digest`` and ``keep`` functions of the Makefile, whose hash also covers the
tool version and options.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - main work
   * - ``1_floorplan``
     - ``floorplan.tcl``, ``LEVEL/outline.tcl``
     - reads the LEFs and the synthesized netlist, sizes die and core, rows
       and tracks
   * - ``2_pins``
     - ``LEVEL/pins.tcl``
     - pins by edge and in bit order
   * - ``3_macros``
     - ``LEVEL/macros.tcl``, ``check_macros.tcl``
     - SRAMs, at the top also the slice array and the bus stage fences
   * - ``4_taps``
     - ``taps.tcl``
     - rows cut at the macros, end caps and taps
   * - ``5_power``
     - ``LEVEL/power.tcl``
     - power grid and its connection check
   * - ``6_scan``
     - ``scan.tcl``
     - every plain flop swapped for its scan twin
   * - ``7_global_place``
     - ``global_place.tcl``
     - constraint check, timing-driven global placement, fences released
   * - ``8_scan_stitch``
     - ``scan_stitch.tcl``
     - chains stitched by location
   * - ``9_repair``
     - ``repair.tcl``
     - port buffers, electrical and setup repair on estimated wires
   * - ``10_detail_place``
     - ``detail_place.tcl``
     - legal placement, grid reach check
   * - ``11_clock_tree``
     - ``clock_tree.tcl``
     - clock trees, SRAM clock pins hung on them
   * - ``12_clock_repair``
     - ``clock_repair.tcl``
     - setup repair at SS, hold repair at SS and FF
   * - ``13_global_route``
     - ``global_route.tcl``
     - global route, overflow judged
   * - ``14_route_repair``
     - ``route_repair.tcl``
     - repair on global routes with incremental rerouting
   * - ``15_detail_route``
     - ``detail_route.tcl``
     - detailed route and extraction
   * - ``16_fill``
     - ``fill.tcl``
     - fill and decap cells, routing checked again
   * - ``17_eco``
     - ``eco.tcl``
     - last repair of the filled layout, only where a figure misses
   * - final
     - ``final.tcl``
     - checks, extraction and reports, saved to ``build/LEVEL/final``
   * - GDS
     - ``merge_gds.py``
     - ``build/LEVEL/final/LEVEL.gds``
   * - views
     - ``abstract.tcl``, ``timing_model.tcl``
     - the slice's LEF, sign-off's extraction of it, and its Liberty, in
       ``build/lc_slice/pnr/views``

Global placement is timed with ideal clocks at SS (``load_timing.tcl``),
and ``reports/timing_placed.rpt`` keeps the placed paths. From the repair
after global placement on, every stage loads SS and FF together
(``load_corners.tcl``), repairs setup at SS and hold at both, and writes its
figures against its own margins (``stage_report.tcl``); placement's clocks
are still ideal. The detailed route, fill, ECO and final stages extract
with OpenRCX and the platform's rules, write ``NAME.spef`` and time from it.
The final stage names its log ``17_final``.

Technology set-up
-----------------

``flow/tech/tech_setup.tcl`` reads the installed platform and writes
``build/tech``. It never edits the kit and adds nothing to it. It only picks
from it and bars cells, so every cell, rule and value of the platform that it
does not touch stays as shipped. It stops with an error where the kit does not
hold what it expects (one file per pattern, the same cells at every corner,
the clock and tie cells among the allowed ones).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tech.tcl``, ``tech.json``
     - everything below, for the flow and for the Python checks
   * - ``libs_slow.txt``, ``libs_typical.txt``, ``libs_fast.txt``
     - Liberty of the LVT and SLVT cells at SS, TT and FF
   * - ``macro_libs.txt``, ``lefs.txt``
     - the two SRAMs' views, the technology LEF and the cell LEFs
   * - ``cells_allowed.txt``, ``cells_dont_use.txt``
     - every cell of the chosen flavours, on one list or the other
   * - ``cells_clock_buffers.txt``, ``cells_clock_inverters.txt``
     - clock tree cells
   * - ``layer_rc.tcl``
     - wire RC per layer for the estimates

The rules, in the order the script applies them:

- Only LVT and SLVT cells are used. RVT is the slowest flavour and gains only
  leakage, which no limit of the block asks for.
- The SRAMs (``fakeram7_256x32``, ``fakeram_256x128``) ship one typical view,
  which serves every corner. The constraints give their delays 10% each way
  and their checks 10% more.
- Don't-use is the platform's ``DONT_USE_CELLS`` plus our own patterns.
  ``DFFHQx4`` and ``DFFLQx4`` have no scan twin. Falling-edge flops and
  latches are barred because every register takes the rising edge and the
  chains need no lockup. Flops and tie cells stay LVT. ``BUFx24`` and
  ``CKINVDC`` cells are barred too. ``DFFASRHQNx1`` stays, since the reset
  synchronizers need its asynchronous clear and never join a chain.
- Clock trees are built from ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12``,
  ``BUFx12f`` and ``BUFx16f`` (LVT). The inverters ``INVx4`` to ``INVx13``
  are listed as clock cells as well.
- Synthesis buffers ports with ``BUFx2_ASAP7_75t_L``, the driver that the
  constraints assume, and takes constants from the LVT tie cells.
- SLVT cells may be at most 28% of a level's cells. The cap is checked after
  synthesis and on the placed and final layouts.
- M1 to M7 take the fitted layer RC (below). M8 and M9 take the sheet
  resistance of the extraction rules, since the platform gives them none and
  the drop analysis stops without it. Clock wires are estimated from M4 and
  M5, where the trees are routed, in place of the platform's figure, which is
  near the mean of M1 to M3.

The set-up is redone when the script, the fitted RC file, the platform's
``config.mk`` or extraction rules, or the listing of its Liberty and LEF
folders changes. Everything after it is then redone as well.

Synthesis
---------

Synthesis runs ``tools/synth.tcl`` on each level at SS with the functional
constraints of that level, and writes ``build/LEVEL/synth/LEVEL.v`` with a
count of cells per unit and the SLVT share. Registers are kept one for one
with the RTL under their own names and polarity, flops map only to cells with
a scan twin, and no clock gates are inferred. The slice is synthesized first.
The top sees the slice as a black box until its views exist. Every netlist is
proved equal to its RTL by the equivalence checker (``make equiv``), and in
CI the placed slice, with its chains stitched, is proved again. The
synthesis settings and their reasons are given in ``tools/README.rst``.

Floorplan to placement
----------------------

Objects are found by query (master names, port patterns, instance names), so
no script holds a coordinate that the netlist could move. The settings below
differ from the router's defaults or have no default.

.. list-table::
   :header-rows: 1

   * - setting
     - slice
     - top
     - reason
   * - ``utilization``
     - 0.54
     - 0.38
     - The slice's is the specification's starting figure. The top's applies
       outside the slices and leaves the logic column room for the first bus
       stage's fence.
   * - ``aspect_ratio``
     - 1.24
     - from the array
     - The slice's shape makes the top near-square (1.026, limit 1.15).
   * - ``channel_width``, strips
     - 
     - 12 um, 5.4 um north and south, 8.1 um east
     - The east strip holds the second bus stage's fence and the ``nbr_out``
       port buffers.
   * - die and array steps
     - 0.432 x 0.54 um
     - 0.432 x 2.16 um
     - Slice corners land on the top's site grid and rows, and its M4 and M5
       pins on the top's tracks.
   * - pin layers
     - M4 and M5
     - M4 and M5, bus on M6
     - The bus crosses the north slices on M6.
   * - ``bus_pin_pitch``
     - 
     - 0.128 um
     - Two M6 tracks a bit keep 528 bits within a slice's height. A position
       that faces an M6 strap is skipped.
   * - ``sram_pin_gap``, ``macro_row_halo_x``
     - 8 um
     - 1.08 um
     - The slice's SRAM pin side keeps a row-free gap for pin access and hold
       buffers.
   * - ``macro_row_halo_y``
     - 2.16 um
     - 1.08 um
     - Wires turn round the SRAM row's corners into the gaps. At 1.08 um the
       slice overflowed there (run r08).
   * - SRAM orientation
     - R0
     - MY, ten M4 pitches apart
     - Pins face the logic. Abutted target SRAMs broke the M4 spacing (run
       r06).
   * - bus fences
     - 
     - 78 um tall, 65% full, 1.08 um gap
     - Unfenced, the placer scattered the 1,056 bus flops through the
       channels and global routing overflowed (run r06).
   * - ``scan_band_height``
     - 10 um
     - 10 um
     - Chains follow a serpentine over bands of this height.
   * - ``max_wire_length``
     - 200 um
     - 200 um
     - Longer nets get repeaters in electrical repair.
   * - ``keep_port_buffers``
     - 0
     - 1
     - The top's port buffers are marked dont_touch after placement's
       repair. The clock tree's repair otherwise moved 475 of them up to
       18 um inward, and the top's timing views came out up to 3.8 ps
       optimistic at its outputs (run r18).
   * - ``pin_edge_keepout``
     - west, 1.728 um
     - 
     - A soft blockage keeps the global placer's cells off a strip along the
       slice's west pin edge. With flops packed against it, M2 at the pin
       column went one track over (run r17).
   * - routing layers
     - M2 to M5
     - M2 to M7
     - The specification's layers. Clocks use M4 and up.

Two settings carry no recorded reason: the tap distance of 20 um, where the
platform's own flow uses 25 um, and the global placement density of 0.62
(slice) and 0.60 (top). The placer raises both to what the free area needs
(0.68 and 0.67), so neither binds. A slice build at 0.58 was raised to the
same 0.68 (run r17).

Scan is inserted by database scripts because the router's own flow has no
scan insertion for this kit. ``6_scan`` swaps each ``DFFHQNx*`` flop for the
``SDFHx*`` twin of the same drive and Vt and connects its scan enable by its
clock domain (``scan_enables`` in the settings). Until stitching, each flop's
scan input takes its own output, so that nothing floats and placement sees
no false fan-out. ``8_scan_stitch`` then orders each domain's flops in a
serpentine over 10 um bands and cuts them into the chains that the settings
list. At the top, no chain may end on the first flop of a synchronizer
(``scan_chain_end_exclude``), because its output feeds the crossing.

``7_global_place`` first runs the constraint check and fails on an
unconstrained endpoint or an unclocked register, which CI relies on. After
placement it releases the bus fences, so that the legalizer and the repairs
can put buffers among the fenced cells, and fails on any supply pin left on
no net.

``9_repair`` times both corners with ideal clocks and repairs setup and then
hold to the placement margins. The paths that miss hold even without skew
(SRAM data inputs, registers next to input ports) need their buffers
whatever tree is built, so they get them before the tree. ``10_detail_place``
reports the placed slack against the placement margins, as the later stages
do.

Power grid
----------

The slice has M1 and M2 rails on every row (0.018 um, 0.54 um pitch) and
vertical M5 straps of 0.12 um every 2.88 um. The M5 straps are also the
slice's supply pins, and they reach the SRAMs' M4 supply pins.

The top has the same rails and M5 straps in its own rows and these straps
over the whole die:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - placement
   * - M6
     - horizontal
     - 0.544 um
     - 9.504 um
     - VDD and VSS in pairs 0.4 um apart, one of the pairs centred on each
       slice row's pin middle
   * - M7
     - vertical
     - 0.544 um
     - 5 um
     - VDD and VSS alternating
   * - M8
     - horizontal
     - 1.6 um
     - 9.504 um
     - pairs 1.04 um apart, above the M6 pairs
   * - M9
     - vertical
     - 1.4 um
     - 5 um
     - VDD and VSS alternating, the grid's pins

The pair pitch divides the 95.04 um between the two slice rows' middles into
ten. We pair the horizontal straps because sign-off draws each slice's
current at the middle of each of its M5 supply pins, and a pair there takes
it from the pins on the shortest path. The M7 straps stand twice as dense as
the mesh, since each M6 strap of a pair carries its slice row's whole current
to them. M9 is 1.4 um wide to keep the deck's spacing of wide metal, and at a
5 um pitch each 16 um bump lies over three or four straps of its net. Every via cut of
the stack from M5 to M9 lands on a strap of its own layer, because a bare pad
breaks the deck's maximum M6 width and its V7 enclosure (run r07). The M6 and
M7 straps are 0.544 um, the widest that the deck allows on M6. At 0.16 um each
M6 segment between an M7 strap and a slice pin dropped about 9 mV (run r09).
Cut pitches of 0.078 um (M5 to M8) and 0.114 um (M8 to M9) keep the V6 spacing
and the M8 to M9 via rules, which the grid builder's own pitches break. The
stage fails if a bus pin faces a strap on M6, which would block its track.

This grid came out of four attempts recorded in run r11, which took the
top's drop under sign-off's model from 2.84% to 1.26%. Run r09's top had
unpaired straps of each layer at the 10 um mesh pitch.

Clock tree to final
-------------------

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - clock buffers, root
     - the set-up's list, ``BUFx16f`` at the root
     - 
   * - ``clock_max_skew``
     - 25 ps
     - Unbounded, the tree builder spends skew on timing. 25 ps keeps the
       port registers within sign-off's 30 ps of the mean arrival.
   * - ``clock_max_slew``
     - 60 ps
     - Otherwise the builder aims at the libraries' slew limit.
   * - ``clock_wire_layer``
     - M5
     - The trees are estimated where they are routed.
   * - ``late_clock_masters``
     - the level's SRAM
     - SRAM clock pins stay off the tree while it is built. Each then gets a
       buffer of its own, like the nearest register leaf and fed from that
       leaf's input, so the SRAMs are clocked at the registers' level and are
       no 25 fF load on a leaf.
   * - timing corners
     - setup at SS, hold at SS and FF
     - The sign-off corners.
   * - hold repair rounds
     - up to 3, target raised by 1 ps each
     - Legalization after hold repair took up to 0.1 ps off the result. The
       first round aims at the margin itself, because a higher target buffers
       the slice's scan enable further and costs the top its setup into the
       slices. Hold repair keeps the setup margin (run r09).
   * - ``routing_adjustment``
     - slice M2 0.5, M3 0.3, M4 and M5 0.2. top M2 and M3 0.5, others 0
     - M2 and M3 are kept for pin access under the multipliers and in the
       logic column. At the top, upper layers with 10 to 20% taken off
       overflowed a few gcells.
   * - overflow judgement
     - any gcell over the capacity that the congestion report gives, unless
       the router's trial route of a copy routes clean
     - The report's capacity is the one after the layer adjustments. In two
       slice builds of run r17 one M2 edge read 12 tracks against 11 while
       the trial route found free tracks there and detailed routing ended
       clean.
   * - electrical repair on global routes
     - only where a slew, capacitance or fanout limit is broken
     - Otherwise it buffers most nets that cross the slices and crowds the
       channels.
   * - ``route_start_slack``
     - -10 ps
     - Detailed routing starts only from a global route with no overflow and
       setup WNS no worse than this.
   * - ``filler_masters``
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10``, LVT and
       SLVT
     - A gap takes the implant of its neighbours.

Two stages remake the global route before they repair, because a saved
database keeps its routes as guides, which take no incremental update. The
route repair and the ECO stage then reroute only the nets that their repair
changed. The final stage checks placement and both supply nets, refuses a
layout with any routing violation left, extracts and writes
``reports/timing_final.rpt`` with clock latency, skew, the worst paths of
each corner and the electrical violators.

The ECO stage
-------------

``17_eco`` is the last repair of a routed level, run on the filled layout
from the fill stage's extraction (run r10). It repairs only where setup at SS
is under ``setup_margin(eco)``, hold at SS or FF under ``hold_margin(eco)``,
or a slew, capacitance or fanout limit is broken. Both margins are the
detailed route's, which are 10 ps of setup and 5 ps of hold at the slice and
20 ps and 5 ps at the top. Where every figure is met it writes the database
exactly as it came. That is the normal case. In the release run of 1.2 (run
r18) neither level had anything to repair, and each ``17_eco`` DEF and
netlist equals the ``16_fill`` one byte for byte, which a rerun of the
present script on both released ``16_fill`` layouts gave again.

Where it repairs, it works in this order. Fill comes out. Repair may only
size and add buffers (setup repair skips pin swaps, cloning and buffer
removal). Hold repair takes the endpoints under the margin plus 1 ps and aims
each of them 1 ps further. A cell that the repair only moved goes back, the
new and resized cells are legalized with every other cell locked, and the
nets whose pins changed lose their wires and are routed again incrementally.
If the router stops on a pin with no access point, every signal
net is routed again from its guides once. Fill goes back, the routing is
checked again, and the stage extracts and reports the figures before and
after with the cells added, resized, removed and moved back and the nets
rerouted.

At the top the port buffers stay as placement left them
(``keep_port_buffers``). Placement's repair marks them dont_touch, which
stops any resizing, but the hold repair still moves some of them by a site
and can put a hold buffer between a port and its port buffer (both seen in a
trial with a 60 ps target). While it repairs, the stage therefore marks the
port nets dont_touch too, and moved port buffers go back like every other
moved cell. It stops with an error if a port buffer changed its cell, place
or orientation, or if the net of its port gained or lost a cell.

Hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~

The stage used to call the hold repair with the margin alone. By default the
repair then also pads the endpoints that meet the margin narrowly, and the
top has several hundred of them at FF within a few ps of it: ``nbr_in`` bits
into the first bus stage, write data of the target SRAMs and scan inputs. In
round 6 of run r17, with a 10 ps margin, the stage was asked for 3 endpoints
and added 1,049 buffers and resized 153 cells. Port buffers were not yet
kept then, and one that the repair had resized (``input7999``) was left off
the rows, so the stage stopped at its placement check. On the
released top at a 10 ps margin, with 2 endpoints under it, the former call
adds 1,069 buffers. The present one adds 21, for the 26 endpoints under its
11 ps target.

The stage now repairs only the endpoints under its target. The two figures
of 1 ps come from the demonstration below, where the reroute around the new
buffers took up to 0.75 ps off endpoints that the repair had not touched,
and the repaired endpoints came out up to 1.4 ps under the repair's own
figure once extracted, since the repair times its new nets without wires.

The demonstration (``make eco-demo-top``, in ``build/eco-demo-top``) builds the top around the released slice from a copy of
``flow/`` without the hold repair of the clock-tree and route stages
(placement keeps its own). Its filled layout misses hold at FF by 2.3 ps,
with 489 endpoints under the 5 ps margin, 38 of them under zero, and 553
under the stage's 6 ps target. The stage's figures below come from the
router's timer on its extraction, for the former and the present script on
the same ``16_fill`` layout. The present script's column and its sign-off
are those of the release run of 1.3 (run r19, on a clean clone); the former
script's column comes from a run in the working tree before it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``16_fill``
     - after the former ECO
     - after the present ECO
   * - setup slack at SS / FF (ps)
     - +27.9 / +206.8
     - +27.9 / +206.8
     - +27.9 / +206.8
   * - hold slack at SS / FF (ps)
     - +10.8 / -2.3
     - +23.6 / +5.0 (missed, 4.98)
     - +18.1 / +5.6
   * - FF endpoints under 5 ps
     - 489
     - 0
     - 0
   * - buffers added
     - 
     - 1,283
     - 549
   * - cells resized, moved back
     - 
     - 25, 19
     - 26, 19
   * - nets rerouted
     - 
     - 2,300
     - 1,141
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0
   * - sign-off setup slack at SS / FF (ps)
     - not run
     - not run
     - +31.2 / +196.9
   * - sign-off hold slack at SS / FF (ps)
     - not run
     - not run
     - +18.5 / +3.3

``signoff/lc_top.eco.toml`` judges the repaired top with the top's limits,
feed points and shared settings, and with the released slice of the build
folder. It freezes logic, ports, pins, pin order, outline and clock tree
against the demonstration's ``16_fill`` DEF, and its own goal is that the ECO
removes no cell. ``make eco-demo-top`` ends with it. A first whole run, made
with ``--record`` to enter the variant's figures in ``runs/signoff.csv``, took
20 minutes and gave SIGNOFF PASS with antenna, rebuilt, faults and record not
applicable. The run of ``make eco-demo-top`` itself then took 19 minutes and
passed all 31 checks, the record among them, and in run r19 it passed the
same 31 checks on a clean clone in 11 minutes. Sign-off counts 549
cells added, 26 resized, 18 moved, none removed and 1,145 nets rerouted. The
18 moved cells are resized hold buffers that legalization shifted, which is
why placement is not frozen.

``make eco-demo`` shows the stage on a slice built without hold repair at
the placement, clock-tree and route stages. With the former script (run r10)
436 buffers took its hold at FF from -18.3 ps to +11.2 ps. With the present
one (run r19), 164 buffers for the 114 endpoints under the target took it
from -17.1 ps to +6.4 ps, and sign-off (``lc_slice-eco``) passed with +4.3
ps of hold at FF. Setup and electrical repair in this
stage have run on no layout, because no build missed them, and one repair
round can still stop short of its margin, which the stage then reports as
missed.

Functional ECO on a signed-off layout
-------------------------------------

A late change of the RTL is made on a released layout without placing or
routing it again, as release 1.3 does for the top (``eco/count_clear``,
whose change note gives the figures). One make target per change runs these
steps in the change's own build folder, and leaves ``rtl/``, ``tb/`` and
the base build as they are:

#. The change's patches apply to copies of ``rtl/``, ``tb/`` and
   ``design.json``, and the copy of the RTL is synthesized with the level's
   own settings.
#. ``scripts/eco_cones.py`` compares the released synthesis with the new
   one, root by root (register inputs, outputs, macro pins), over the same
   register outputs and ports, and writes the fan-in cone of every root
   that changed. Roots with at most 32 leaves are compared over every value
   of their leaves and the rest over random patterns. The set of changed
   roots must equal the list that the change's make file gives.
#. Stage ``16_patch`` (``scripts/eco_patch.tcl``) reads the released
   ``17_eco`` database, adds the cones' gates as new cells, joins each cone
   leaf to the layout's net of the same register output or port, moves the
   changed roots onto the cones and sweeps the gates left without loads
   (never a register, macro, port buffer, clock-tree cell, tap or fill
   cell). Only the new cells are legalized, with every start cell locked,
   and only the nets whose pins changed are routed again, incrementally.
#. The ECO stage (``17_eco``) repairs timing where the margins are missed,
   and the final stage and the GDS merge run as in the base flow.

The change's sign-off configuration freezes ports, pins, pin order,
outline, clock tree and placement against the released layout, names the
removed cells under ``except``, and holds the change note's figures as
goals. Its equivalence check proves the final netlist against the new
synthesis.

Speed grades
------------

A speed grade is the same block at another ``clk_core`` period, built from
the same RTL, scripts and constraints for the same slot of the chip
floorplan. Release 1.4 has two: release 1.3's at 1.0625 GHz, built by plain
``make``, and ``g1125`` at 1.125 GHz (888.888 ps at SS), built by
``make signoff GRADE=g1125`` in ``build/g1125``. ``mk/grade.mk`` makes a
grade's sources: release 1.3's RTL and bench, which are ``rtl/`` and ``tb/``
with the patches of ``eco/count_clear``, and design files that name them with
the grade's period. Every tool that reads the constraints finds the grade in
``LC_GRADE``, which make exports, and sign-off's modes set it from each
configuration's ``grade`` variable.

What a grade may set, each with release 1.3's value as the default:

.. list-table::
   :header-rows: 1

   * - setting
     - where
     - release 1.3
     - g1125
   * - ``clk_core`` period
     - ``constraints/GRADE.tcl``
     - 941.176 ps
     - 888.888 ps
   * - bound of every ``set_max_delay``, both modes
     - ``constraints/GRADE.tcl``
     - 900 ps
     - 850 ps
   * - slice port split, link sums and impaired samples
     - ``constraints/GRADE.tcl``, ``signoff/lc_slice-GRADE.ports.toml``
     - 60% in, 70% out
     - 64% in, 74% out
   * - die and signal pins
     - ``flow/LEVEL/GRADE.tcl``
     - from utilization and the pin placer
     - release 1.3's (``fixed_die``, ``fixed_pins``)
   * - stage margins and placement's rule
     - ``flow/LEVEL/GRADE.tcl``
     - see below
     - see below
   * - layer RC fit
     - ``flow/tech/layer_rc_fitted.tcl``
     - the technology's fit
     - the same (``make check-layer-rc`` passes on the grade's layouts)

The synthesis at 888.888 ps gives more cells (12,468 in the slice against
12,161), so the utilization rule would widen the slice by 0.432 um and the
top with it (run r20, first build), and the pin placer would move pins of
both levels. A grade therefore takes release 1.3's die and places every
signal pin from release 1.3's pin order (``flow/LEVEL/pins_release_1_3.csv``,
written by ``make handoff``). The stage fails unless that table holds exactly
the design's signal pins, and the grade's hand-off must show both levels'
LEFs and pin orders equal to release 1.3's (``make grade-compare-handoff``).

The port split moves because the top's wires to and from the slice pins do
not shrink with the period, while its link and sample ports keep their
absolute budgets (376 and 470 ps). At 60% and 70% of 888.888 ps the top would
keep 157.3 ps to bring a link sum to a slice pin and 152.2 ps to take a
sample out, against 188.7 and 188.8 ps at 1.0625 GHz. Timed at the grade,
release 1.3's slice used 136 ps of its 326 ps from a link pin and 168 ps of
its 237 ps to a sample pin, while its firmware-write and configuration
inputs had only 30 to 38 ps to spare. Only the link and sample shares move, to 64% and 74%, which give
the top 192.9 and 187.8 ps and leave the slice 290 and 201 ps.

Each grade derives its own stage margins by the rule of the next section,
from its own run. Under release 1.3's rule placement took the clock tree's
margin. A grade's settings can name ``placement_margin_rule estimate``
instead, under which placement's own margin comes from its estimate of the
signed-off layout, as the next section explains; g1125 does.

Spare-cell base
---------------

The spare-cell base of release 1.5 (``make VARIANT=sp``, in ``build/sp``) is
release 1.3 at 1.0625 GHz with spare cells placed in both levels, so that a
later change can be made in the metal layers alone. It builds like a grade:
release 1.3's RTL and bench from patched copies (``variants/sp``, whose
README gives the reason for its RTL patch), release 1.3's dies and pin
orders at both levels (``fixed_die``, ``fixed_pins``), its own stage
margins and sign-off configurations ``lc_slice-sp`` and ``lc_top-sp``.
``make signoff VARIANT=sp`` adds ``equiv-release-1-3``, which proves the
synthesized top equal to release 1.3's RTL, and ``check-spares``, which holds
both final layouts to the spare plan below.

The base carries spare gates, spare flops and a second tie cell beside each
revision bit. Stage ``7s_spares`` (``flow/spares.tcl``) places them after global placement and before the scan stitch, from the
settings in ``flow/LEVEL/spare_plan.tcl``. The names of all spare cells
begin with ``spare_`` or ``revision_twin_``, so that a configuration can list
them by pattern.

Clusters
~~~~~~~~

Spare gates stand in clusters. Every cluster (``c01`` and on) holds one cell
of each kind below, all LVT, and a tie pair. Each gate input is on the
cluster's tie-low net (``spare_c07_low`` for cluster ``c07``) and each output
is open. The tie-high cell drives ``spare_c07_high`` alone, for re-tying.
Gates are named after their cluster and kind (``spare_c07_or2``), and where a
cluster holds several of a kind, with a number (``spare_r01_or2_3``). The
drives are the smallest that the technology set-up allows, since the
``xp33`` and ``xp5`` cells of NAND2, NOR2, AOI22, OAI22, XOR2 and XNOR2 are
on the don't-use list.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - inputs
   * - ``inv1``, ``inv3``
     - ``INVx1``, ``INVx3``
     - 1 each
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - 1 each
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
   * - ``and4``, ``and5``
     - ``AND4x1``, ``AND5x1``
     - 4, 5
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 4 each
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - 2 each
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 

A cluster is 16 cells, and its tie-low cell drives 33 inputs.

Every register of a level's own logic must have a spare of each kind within
20 um, measured from the register's centre to the spare cell's centre. The
slices' registers seen from the top and the SRAMs do not count. The stage
places each cell of a cluster within 2.5 um of the cluster's point. A
register can still move after the stage, when the legalizer makes room for
hold buffers and the clock tree. From the stage's trial legalization to the
final layout 99.9% of the registers moved by less than 2 um, so the cluster
points must bring every register within 20 - 2.5 - 2 = 15.5 um.

The stage finds the points as follows.

#. It legalizes a copy of the placement, takes each register's centre from
   it, and puts every cell back where global placement left it. Global
   placement leaves some registers where no rows run (beside the SRAMs and in
   the channels), and the legalizer moves them by up to 11 um.
#. Candidate points lie every 2 um on the rows, which are cut at the macros
   and their halos.
#. A greedy cover picks, time after time, the candidate that brings the most
   registers not yet covered within 15.5 um, until every register is
   covered.
#. While all spares stay within the level's cell target, about 2% of release
   1.3's placed cells (600 at the top, 250 in the slice), more points are
   added by the same rule at half the radius, so that they go where
   registers are dense.

Each cell then takes the nearest run of free sites to its point. A site is
free where global placement left no cell. Where none is free within the
radius, the cell goes over global placement's cells, which the legalizer
moves aside. Macros, halos, taps, blockages and cells already placed by the
stage are never used. Every cell that the stage places is ``LOCKED`` and
every spare but the flops is dont_touch, and so are the cluster nets. The
legalizer, the repairs, the clock tree and the ECO stage all keep them. The
repair would otherwise split every cluster's tie-low net, and it reports
each tie cell that it leaves alone for dont_touch. The base of the release
run (run r23):

.. list-table::
   :header-rows: 1

   * - figure
     - ``lc_slice``
     - ``lc_top``
   * - registers
     - 2,245
     - 5,166
   * - clusters for the reach, for the cell target, for the reserve
     - 12, 3, 0
     - 30, 0, 5
   * - spare gates and tie cells
     - 240
     - 595
   * - spare flops and their tie cells
     - 8
     - 40
   * - all spares, and their share of the cells at global placement
     - 248, 2.0% of 12,605
     - 635, 2.4% of 26,119
   * - worst distance to a kind at the stage
     - 17.0 um (``aoi22``)
     - 17.3 um (``xnor2``)
   * - worst distance to a kind in the final layout
     - 16.9 um (``nor2``)
     - 17.1 um (``xor2``)

At the top, 16 clusters stand in the logic column west of the slices, 10
in the channels between the slices, where estimator taps and slice port
registers sit, and 4 in the east strip among the second bus stage's
registers. The reach alone needs more than the top's target, so the top
gets no further clusters. In the slice, 15 clusters spread over the logic
round the SRAM row.

ECO reserve
~~~~~~~~~~~

The planned change of the outcome and reject counts needs gates near the
count registers. Per 10-bit count of the estimator it takes 10 OR2, 5 NOR2,
1 AND5 and 1 AND2 cells, with one inverter for the three counts, and for
the 16-bit reject count 16 OR2, 8 NOR2, 1 AND5, 1 AND4, 1 AND2 and one
inverter. The reserve is 1.25 times that, rounded up, within 20 um of every
register of the group. Each group gets its cells at the candidate point
whose farthest register of the group is nearest, in clusters of their own
(``r01`` and on) that hold at most 48 tie-low loads each, with the kinds
dealt out in turn. Their cells stand within 6 um of the point, so the
stage fails unless every register of the group lies within
20 - 6 - 2 = 12 um of it.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - clusters, point
     - required within 20 um of every register
     - found (least over the group)
   * - estimator
     - ``u_estimator.count_in``, ``count_out``, ``count_unobserved``, 30
     - ``r01`` to ``r03``, (36.7, 133.2) um
     - 38 OR2, 19 NOR2, 4 AND5, 4 AND2, 2 INV
     - 60, 31, 7, 8, 6
   * - refit
     - ``u_refit.reject_count``, 16
     - ``r04``, ``r05``, (28.7, 129.2) um
     - 20 OR2, 10 NOR2, 2 AND5, 2 AND4, 2 AND2, 2 INV
     - 60, 31, 8, 4, 8, 6

The two groups lie within reach of each other's reserve, so both changes
can be made at once: together they need 58 OR2, 29 NOR2, 6 AND5, 2 AND4,
6 AND2 and 4 inverters, and every register of either group has 60, 31, 8,
4, 8 and 6 of them within 20 um.

Spare flops
~~~~~~~~~~~

Each scan chain ends in spare flops on its own clock: four per chain at the
top (chains 8 and 9 on ``clk_core``, 10 and 11 on ``clk_bus``, 12 on
``clk_reg``) and two per chain in the slice (chains 0 and 1). They are
``SDFHx1`` cells, LVT like every flop, named ``spare_ff_CHAIN_N``. Each takes
the root net of its clock before the tree is built, so the tree builder
takes it as a sink, the scan enable of the nearest register of its domain,
and its own tie-low cell on D (``spare_ff_10_2_tielo``). The flops are not
dont_touch, since a dont_touch flop stops the tree builder. The scan stitch
puts a chain's spare flops last in the chain, in the order of their numbers.

A domain's spare flops are spread over its registers. The first stands
beside the register nearest the domain's mean and each further one beside
the register farthest from those already placed. The flops of ``clk_bus``
stand only among the bus stages' registers, four in each stage, and not
beside the bus reset synchronizer at the north pins.

.. list-table::
   :header-rows: 1

   * - level, clock
     - spare flops
     - farthest register from a spare flop of its clock, at the stage
   * - ``lc_top``, ``clk_core``
     - 8
     - 47.3 um
   * - ``lc_top``, ``clk_bus``
     - 8
     - 21.2 um (the bus reset synchronizer at the north pins)
   * - ``lc_top``, ``clk_reg``
     - 4
     - 7.4 um
   * - ``lc_slice``, ``clk_core``
     - 4
     - 35.4 um

Revision field
~~~~~~~~~~~~~~

The base's netlist holds one tie cell per bit of the identifier's revision
field, ``u_reg_file.u_revision.g_bit[N].g_low.u_tie`` (TIELO) or
``...g_high.u_tie`` (TIEHI), each driving one net into the read logic. The
stage legalizes each of them and places a tie cell of the other value,
``revision_twin_N``, on the next sites of the same row. The twin drives a
net of its own without a load (``revision_twin_N_out``), so that it is a
connected cell of the base, which a later change only rewires. Both cells
and both nets are dont_touch. To read 0x0003 in place of 0x0002, bit 0's
read pins move from the net of its TIELO cell to the net of
``revision_twin_0``, as ``count_saturate`` does.

Checks
~~~~~~

The stage writes ``reports/spares.tsv`` with the registers, the spares, the
reserve and the nets that must keep their pins, and fails unless
``scripts/spare_report.py`` passes on it. The script gives the spares by
kind, the cluster points, the worst distance of each kind, the reserve found
and the spare flops' reach, and exits 1 when a register lies over 20 um from
a kind or a group is short. Given a later DEF of the level with ``--def``,
it also fails when a spare or revision cell moved, changed its cell or is
missing, or when a kept net gained or lost a pin, such as a buffer.
``make check-spares`` runs it that way on both final layouts.

GDS and views
-------------

``flow/merge_gds.py`` merges each level's final DEF with the platform's cell
layouts in KLayout, and at the top with the routed slice's GDS. The SRAMs
have no layout and stay empty cells. A hardened block's vias are kept by
moving its instances themselves, and the merge stops if a duplicate cell
differs from its original (run r07, where the slices lost their VIA12 and
VIA23 cells).

The slice's views for the top are written from its final database. The LEF
(``abstract.tcl``) covers the occupied layers whole. The Liberty at each of
SS, TT and FF (``timing_model.tcl``) is timed with sign-off's own extraction
of the routed slice, which ``signoff run --only parasitics`` writes to
``lc_slice/pnr/views/signoff`` under the build folder in about 30 s. Sign-off
takes the build folder as its ``build`` variable, which the Makefile sets
from ``BUILD`` with ``-D``, so a build in another folder times its own
layout. The folder must lie inside the checkout (a link to anywhere serves),
because sign-off records the files that it judged only by their path there,
and the top's ``levels`` check looks the slice's GDS up in the slice's
record (``report`` of its ``[[macro]]`` entry). Clocks are propagated,
so the view carries the tree's insertion delay, and ``writing_timing_view``
is set, which leaves the port drivers out of the constraints so that a
driver on the clock port does not count into every arc. Each corner is
written in a session of its own, because with several corners loaded the
fast view takes the slow corner's delays.

Views timed from the router's own extraction were optimistic at the slice's
ports by up to 12 ps (run r13). That extraction gives the cuts no resistance,
and with the platform's via resistance set it still read 15 to 20% more
capacitance per net than sign-off's, which made the views' earliest
clock-to-output up to 4.4 ps too late at SS (run r14). The top's own views
and the stand-alone constraints are written by ``make handoff``, described
in *Integration notes*.

Layer RC
--------

One set of per-layer values serves both levels. ``make fit-layer-rc``
extracts each routed level (``build/LEVEL/final``) with OpenRCX and the
platform's rules, setting the kit's via resistance first as sign-off does,
and records each net's centerline length on every layer
(``scripts/fit_layer_rc.tcl``). ``scripts/fit_layer_rc.py`` then fits
resistance and capacitance per um of M1 to M7 by non-negative least squares
of each net's relative error over the nets of both levels together, and
writes
``flow/tech/layer_rc_fitted.tcl`` and the table ``build/rcfit/fit.txt``. A
layer needs 50 nets with at least 1 um on it, or it keeps the platform's
values.

Run r08 fitted 14,991 slice nets and 31,964 top nets. No signal net runs on
M1, which keeps the platform's values. The fit lowered resistance on M2 to M4
(M2 from 0.0462 to 0.0297 kohm/um) and capacitance on M2 to M5, and raised
capacitance on M6 and M7. Vias carry 47% of the extracted resistance. The
set-up takes the fitted layer values and leaves the vias at the LEF's zero:
with the fitted via resistance too, global-route slack read 4 ps (slice) and
10 ps (top) more pessimistic than sign-off's, and the top failed the
correlation limits, because the global routes already carry 10 to 13% more
capacitance than the routed wires.

.. list-table::
   :header-rows: 1

   * - layer RC of the estimate (run r08, same layouts)
     - lc_slice mean / 95th (ps)
     - lc_top mean / 95th (ps)
   * - platform's
     - 9.0 / 24.5
     - 8.1 / 12.1
   * - fitted M1 to M7, vias at zero (committed)
     - 4.5 / 23.1
     - 9.3 / 12.1
   * - fitted M1 to M7 and vias
     - 8.3 / 24.5
     - 19.3 / 22.9

The values in use shape the layouts that a new fit reads, so they are
brought to a fixed point: fitted from the last release's layouts, rebuilt,
fitted again, until they agree with a fit of the layouts that they made.
``make check-layer-rc`` extracts both routed levels, fits them with
``--committed`` and ``--tolerance 0.05``, and fails where a fitted layer's
resistance or capacitance, or a cut's resistance, lies more than 5% from the
new fit, or where a layer with too few nets no longer holds the platform's
values (M1, on which no signal net runs). ``make handoff`` applies the same
test to the signed-off layouts, and the baseline's ``layer_rc/fit.txt``
carries the table. Until round 9 of run r17 the fit took each net's
absolute error, so the long nets that cross several layers set M2 and M4,
whose capacitance then moved by up to 10% between builds. Weighted by each
net's own value, fits of builds with widely different margins agree within
4%, and the residual is lower (20.3% against 22.2% over all nets).

We take 5% for every fitted layer because it is about what separates fits of
builds that differ only in placement. In run r17 the fitted capacitance of
M2 to M7 moved by 1 to 5% between rounds whose margins and RC differed a
little (M2 0.1634, 0.1655, 0.1725 fF/um on absolute error, M5 -2.7% and
+1.0% against the values in use in rounds 9 and 10 on relative error),
while the per-net residual stays near 20% RMS, which coupling to the
neighbours sets and no per-layer value can take out. A tighter bar would
chase that noise round after round. The cost of 5% is small: on the
endpoints that the correlation compares, wire delay is 10% (top) and 16%
(slice) of the data path's delay, at most 24% (run r18), so even a 5% error
on every layer at once would move a path by about 1% of its delay, and one
layer alone by less. M1 holds no signal wire and keeps the platform's
values as the fit's rule of 50 nets says. Run r17 records each round's table, and run r18 the release's.

Stage margins and correlation
-----------------------------

Each layout step repairs to its own setup and hold margin and reports its
slack against it. A margin stands for what the later stages still take off
the slack, so it is set from how far each stage's slack lies above the
signed-off slack on the closing run's own layout.

``make margins-derived`` times every endpoint as each stage's report times it
(``scripts/stage_slacks.tcl``): placement on the ``10_detail_place`` database
with ideal clocks and placement estimates, the clock tree on
``12_clock_repair``, global route on ``14_route_repair``, each with both
corners loaded, and detailed route on the final database with our
extraction. It then times sign-off's database of the final layout with
sign-off's parasitics, once with propagated and once with ideal clocks, and
checks that the propagated side repeats sign-off's worst slack within 1 ps.
For each step, setup is compared at SS on the 1,000 worst ``clk_core``
endpoints by signed-off slack, and hold at FF on the 1,000 worst hold
endpoints of any clock. The optimism of an endpoint is the stage's slack less
the signed-off slack.

The rule (``scripts/derive_margins.py``):

1. A step's margin is the 95th percentile of its optimism, rounded up to a
   multiple of 5 ps.
2. It is at least 5 ps, and for hold at the clock tree and global route at
   least 10 ps. Those two stages' hold differences have a tail beyond the
   percentile (the largest lay 8 to 10 ps above it in a round of run r17),
   while detailed route's, read on extracted wires, stayed within 2 ps of
   it. A higher floor at detailed route would leave no room between the
   global route's hold target and its own, and each routing dip would then
   call the ECO stage.
3. Placement's clocks are ideal, so it is compared with the signed-off
   layout timed with ideal clocks too. The clock tree's repair sizes the
   whole netlist again for slack and area (5,017 cells at release 1.3's
   top, 4,972 at the 1.125 GHz top's, where no setup was missed) and
   rebuilds the scan-enable tree, which feeds most of the worst setup
   endpoints, so placement's own layout says little about the signed-off
   one. Its mean difference at the top read -66, -7 and +21 ps in rounds 4,
   5 and 7 of run r17, and -93 ps at 1.0625 GHz against +29 ps at 1.125 GHz
   with the same margins (run r20). Release 1.3's rule therefore tables
   placement's figures on its own 1,000 worst endpoints and gives placement
   the clock tree's margin. Under the estimate rule
   (``placement_margin_rule estimate``, which the 1.125 GHz grade names),
   the final layout is timed the way placement times it
   (``placement_final``) and compared with sign-off's ideal-clock timing on
   sign-off's worst endpoints, which leaves only what placement's estimate
   misjudges. That figure moved by at most 3.4 ps between the two grades,
   and placement's margin is set from it by rules 1 and 2. The tree's skew
   and the later repairs stay with the clock tree's margin, since the
   clock-tree stage is the first to see the tree.
4. A margin in use stands while the closing run's rule gives it or one step
   (5 ps) less. A higher figure raises it whatever it costs. Without that
   band, a figure near a step edge (the top's detailed route at 15.1 and
   11.1 ps in two rounds) would flip the margin with every rebuild.
5. A stage's figure can move with its own margin, since the margin changes
   the layout that is measured. Where a build at one margin asks for more
   and a build at a higher margin allows less, neither confirms itself.
   The margin is then found by halving between the two in 5 ps steps, and
   the lowest margin whose own build passes rule 4 stands. Where two
   adjacent steps both fail, the higher one stands and the case is listed
   as open. The 1.125 GHz grade's top clock tree read 15 ps at 5 and 5 ps
   at 15, and 10 confirmed itself (run r20). The spare-cell base's top
   clock tree read 40 ps at 5, 25 at 20, 5 at 30 and 5 at 40, and 25
   confirmed itself (run r22). There most of the 1,000 worst endpoints are
   scan-enable pins, whose tree the later stages build again, so the
   figure follows how that tree comes out rather than the repair's target.

The check fails where a margin in use lies under what the rule gives or two
steps over it, or where an endpoint is not timed at a stage. ECO margins are
the detailed route's. ``make stage-margins`` then holds each step's closing
report to its margin, and ``make correlation`` holds global route against the
specification's limits of 15 ps mean absolute difference and 35 ps at the
95th percentile.

The figures of the release run (run r18, at the released margins), in ps.
"p95" is the 95th percentile of the optimism and "largest" its maximum;
placement is read against ideal clocks on its own worst endpoints and shows
its mean.

.. list-table::
   :header-rows: 1

   * - step, side
     - lc_slice p95 (largest)
     - rule, in use
     - lc_top p95 (largest)
     - rule, in use
   * - placement, setup
     - mean -8.8, p95 +5.2
     - 10 (the clock tree's), 10
     - mean -93.1, p95 -29.8
     - 5 (the clock tree's), 5
   * - clock tree, setup
     - +2.9 (+4.3)
     - 5, 10
     - +2.1 (+14.1)
     - 5, 5
   * - global route, setup
     - +4.0 (+5.6)
     - 5, 5
     - +3.0 (+8.5)
     - 5, 5
   * - detailed route, setup
     - +7.5 (+8.8)
     - 10, 10
     - +12.1 (+14.6)
     - 15, 20
   * - placement, hold
     - mean -2.0, p95 +0.3
     - 10 (the clock tree's), 10
     - mean -5.1, p95 +0.2
     - 10 (the clock tree's), 10
   * - clock tree, hold
     - +2.6 (+5.1)
     - 10, 10
     - +2.1 (+3.8)
     - 10, 10
   * - global route, hold
     - +2.6 (+6.4)
     - 10, 10
     - +2.8 (+4.1)
     - 10, 10
   * - detailed route, hold
     - +1.8 (+2.8)
     - 5, 5
     - +1.9 (+2.7)
     - 5, 5

Two margins stand one step over their rule: the slice's clock-tree setup
margin (10 against 5) and the top's detailed-route setup margin (20 against
15). Both were set when a round's figure asked for them, the slice's
clock tree when its scan-enable (``SE``) endpoints lost up to 30 ps of setup
between the clock tree and global route (run r17, round 5), and both now
stand in the band. Against release 1.1 the clock tree's setup margin fell from 30 ps
and the global route's from 20 ps to 5 or 10 ps, which the figures support:
neither stage reads more than 4 ps above sign-off at the 95th percentile. Hold at
detailed route fell from 6 to 5 ps. At the top, detailed route reads 7 ps
above sign-off on the mean, so our extraction is the least faithful stage
there, and its margin rose from 10 to 20 ps.

Every step met its margins at both levels (``make stage-margins``, run r18):

.. list-table::
   :header-rows: 1

   * - step (report)
     - lc_slice setup SS / hold FF (ps)
     - lc_top setup SS / hold FF (ps)
   * - placement (``10_detail_place``)
     - +46.6 / +10.1
     - +25.3 / +10.1
   * - clock tree (``12_clock_repair``)
     - +30.9 / +10.1
     - +29.8 / +10.0
   * - global route (``14_route_repair``)
     - +30.5 / +10.2
     - +21.8 / +10.4
   * - detailed route (``17_final``)
     - +30.6 / +9.3
     - +26.5 / +9.4
   * - sign-off
     - +30.6 / +8.5
     - +30.0 / +8.5

Global route against sign-off, setup at SS on the 1,000 worst ``clk_core``
endpoints (``make correlation``, run r18):

.. list-table::
   :header-rows: 1

   * - figure
     - lc_slice
     - lc_top
   * - mean absolute difference (limit 15 ps)
     - 1.9 ps
     - 3.1 ps
   * - 95th percentile (limit 35 ps)
     - 4.1 ps
     - 8.6 ps
   * - mean difference, global route minus signed-off
     - +1.3 ps
     - -1.8 ps

In release 1.1 the top's global route read 10.0 ps pessimistic on the mean
(10.1 and 15.2 ps), and now 1.8 ps. In run r17 the relative layer-RC fit
alone took its mean absolute difference from 7.8 to 2.9 ps (rounds 8 and 9).
``make correlation-split-lc_top`` splits what remains on the 1,000 endpoints
(ps, each part what it adds to global route minus signed-off, run r18):

.. list-table::
   :header-rows: 1

   * - 
     - slack
     - clock
     - cell
     - wire
   * - lc_top, vias at zero (the estimate in use)
     - -1.8
     - -3.5
     - -5.4
     - +7.2
   * - lc_top, with the fit's via resistance
     - -10.8
     - -5.4
     - -5.0
     - -0.5
   * - lc_slice, vias at zero
     - +1.3
     - -2.9
     - -4.8
     - +9.0

The estimate's wires are 7 to 9 ps faster than the extracted ones on the
mean, and most of that is the vias' resistance, which the estimate leaves
out: with the fit's via resistance the wire part falls to -0.5 ps at the
top. Cells read 5 ps slower and the clock 3 to 4 ps worse at global route,
which the missing via resistance happens to offset. Setting the vias would
leave the top 10.8 ps pessimistic, so the estimate keeps them at zero. The
worst single endpoints are pins of the slices (``lnk_tag``, ``scan_in``,
-30 to -19 ps), where cells read up to 25 ps slower at global route, and
the router's timer counts the port budget from another reference register
than sign-off's.

``make stage-margins`` reads the closing report of each step but the ECO,
which reports against its own margins, and the margins in the level's
settings, and fails where a figure is under its margin or a report was made
with a margin other than the settings' own. ``12_clock_repair`` times the
legalized placement after each round of hold repair and repeats with the
target 1 ps higher while it misses (run r09).

At the 1.125 GHz grade (run r21) the rule under ``placement_margin_rule
estimate`` gave the slice the same margins as release 1.3's, with placement
at 5 against 10 in use for both sides. At the top it gave placement 10,
the clock tree 5 against 10 in use, global route 5 and detailed route 20
for setup, and the release's hold margins. The top's clock-tree margin
stands at 10 ps because the figure follows the margin: with 5 ps in use the
clock tree read 12.0 ps above sign-off at the 95th percentile, with 15 ps
it read 3.5 ps (run r20). Every stage of the grade met its margins.

At the spare-cell base (run r23), the third build under the estimate rule,
placement read +2.5 ps in the slice and +7.4 ps at the top at the 95th
percentile, against +2.6 and +3.3 ps in the slices and +0.5 and +9.1 ps at
the tops of release 1.3 and the grade, so the rule gave the same 5 and
10 ps as at the grade. The base's margins are 10, 10, 5 and 10 ps in the
slice, as release 1.3's, and 10, 25, 5 and 15 ps at the top for placement,
clock tree, global route and detailed route, found as rule 5 describes
(run r22). Every stage of the base met its margins.

Own checks
----------

``make signoff`` runs sign-off at each level and then three groups of our own
checks: ``final-checks`` and ``timing-checks`` on the final layouts, and
``check-floorplan`` on the floorplan (``4_taps``) and the placed layout
(``10_detail_place``). Each check runs, and make fails at the end if any failed.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - what it judges
   * - scan shift
     - ``check-scan``
     - Traces every chain of the stitched netlist (the top with the slice's
       netlist in each slice) and simulates a shift of a known pattern at
       100 MHz with every scan enable high. Each chain must run from its scan
       input to its scan output through scan flops alone and give back the
       pattern after its own length.
   * - four-state reset
     - ``check-reset``
     - Each reset alone, from an unknown start, with the other resets
       released and the clocks running, on the RTL and the synthesized
       netlists. No control output may be unknown after it (``impN_valid``,
       ``reg_ack``, ``reg_err``, ``nbr_out``). Data outputs are not judged.
   * - SLVT share
     - ``check-vt-share``
     - SLVT cells over all logic cells of the placed or final DEF, taps, fill
       and decaps left out, against the 28% cap.
   * - floorplan and channels
     - ``check-floorplan``
     - The placed level and its settings against the specification's
       floorplan: slice utilization 0.54, SRAM count, orientation, pin gap and
       region height, the 2x2 array, channels of at most 12 um, top aspect
       ratio at most 1.15, mesh pitch at most 20 um, every pin on its edge,
       each bus bit at the same height on both edges, every flop on a chain of one clock,
       and no signal wire above the level's top layer. CI runs it too.
   * - flat timing
     - ``flat-timing``
     - The top timed with the slices' netlists and parasitics in place of
       their views, at SS and FF, from sign-off's netlists and SPEF. Setup
       and hold must be met, and at most 10 drivers with loads may lack
       parasitics. Parasitics older than the layout are refused.
   * - clock arrivals
     - ``clock-arrivals``
     - Late arrival at every register and SRAM clock pin, of the slice alone
       and of the top with its slices in place, at SS and FF. It reports the
       spread and fails on any clock pin with no arrival.
   * - drop spread
     - ``ir-spread``
     - The top's static drop with each slice's supply pins cut into 2.88 um
       pieces, so that its current is drawn along them as its cells draw it,
       with sign-off's power table and the bump feed points. Each rail is
       held to the top's 1.7% of 0.7 V. ``ir-split`` apportions the drop
       among pins, vias, straps and mesh.
   * - correlation
     - ``correlation``
     - As above. ``correlation-split-LEVEL`` splits the difference into
       clock, cell and wire (a diagnostic, not a check).
   * - margin derivation
     - ``margins-derived``
     - As above.
   * - stage margins
     - ``stage-margins``
     - As above.
   * - layer RC
     - ``check-layer-rc``, and in ``make handoff``
     - As above. Not part of ``make signoff``.

Every check has a bad case that it must fail with a named message
(``make test-checks test-timing test-rcfit`` and
``tests/test_check_floorplan.py``), and CI runs them.

Run times
---------

The figures below are from the release run (run r18), on 8 router threads,
read from the times at which each stage's database was last written. The
first stage's start is not recorded. The layout of both levels takes about
two minutes, and sign-off's extraction of the slice for its views about
30 s. The whole ``make signoff`` took 22 min 58 s, almost all of it in the
two sign-off runs (about 4 min for the slice and 8 min for the top) and the
own checks (7 min 30 s, of which the stage slack sessions take about 1 min a
run of both levels).

.. list-table::
   :header-rows: 1

   * - stage
     - lc_slice (s)
     - lc_top (s)
   * - ``2_pins``
     - 0.3
     - 1.0
   * - ``3_macros``
     - 0.1
     - 0.1
   * - ``4_taps``
     - 0.1
     - 0.1
   * - ``5_power``
     - 0.2
     - 0.4
   * - ``6_scan``
     - 0.1
     - 0.2
   * - ``7_global_place``
     - 2.5
     - 5.3
   * - ``8_scan_stitch``
     - 0.2
     - 0.2
   * - ``9_repair``
     - 3.3
     - 5.6
   * - ``10_detail_place``
     - 1.1
     - 1.8
   * - ``11_clock_tree``
     - 2.1
     - 4.6
   * - ``12_clock_repair``
     - 4.4
     - 10.2
   * - ``13_global_route``
     - 1.3
     - 3.0
   * - ``14_route_repair``
     - 2.9
     - 5.5
   * - ``15_detail_route``
     - 3.6
     - 7.5
   * - ``16_fill``
     - 1.7
     - 3.6
   * - ``17_eco``
     - 1.6
     - 2.4
   * - final
     - 2.0
     - 3.4
   * - GDS merge
     - 4.4
     - 27.5

The ECO stage's own sign-off took 3 min 29 s (run r10).
