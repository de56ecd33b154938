Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: register ranks against the latency limit, frame timing of the
noise vector, pivots of rounded targets, seeds, estimator dwell, resets at
each phase of an access, the floorplan's outline and the port budgets. Each
row below is a case that broke the plan, with the fix now in the
specification and the test or run that shows it. Rows R13 to R17 come from
a second reading of the plan, rows G1 to G5 from a reading of the plan
of the 1.125 GHz grade of release 1.4, rows S1 to S6 from the plan of
release 1.5's spare-cell base and its metal-only change, and row T2 from
the plan of release 1.5.1, which corrected the bench run ``stale_memory``.

The testbench runs named below run in CI (``make test``, through sign-off's
``bench`` check on the RTL) and again in the release run (run r24, in all
eight configurations), where sign-off's ``gatesim`` check repeats every run on the synthesized and on
the final netlist of each level, from three random starts and from all
ones. Those starts also fill both SRAM models and every register with
random contents or ones before the reset acts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The stage table had nine register ranks, so a sample driven in cycle n
       came out in cycle n+9, over the limit of 8.
     - high
     - Add and saturate share the last stage with the output register, which
       gives eight ranks, E0 to E7, counted pin to pin.
     - testbench run ``workload`` (``FIGURE latency_cycles`` 8) and the
       latency check of every sample in every run
   * - R2
     - The active noise vector loaded at E1 but was used at S3. With
       back-to-back frames the last antenna of frame n took frame n+1's
       vector, and its correlation with the other antennas fell from 0.9 to
       about 0.
     - high
     - The vector loads at E2, in step with the factor registers, from a
       frame-start bit piped one stage.
     - testbench runs ``workload`` and ``frames`` (bit-exact, back-to-back
       frames); the model's covariance test over all four antennas
   * - R3
     - A zero target and a rank-one target have a zero pivot and were
       rejected as not positive definite, and with 16-bit rounding most
       rank-one targets had a slightly negative pivot.
     - high
     - Semi-definite factorization: a pivot within its threshold of zero
       gives a zero column, only a pivot below minus the threshold rejects.
     - refit unit bench over the case list; testbench run ``refit`` with
       zero, rank-one and indefinite targets
   * - R4
     - Both generators were identical units seeded from the slice number
       only, so I and Q carried the same sequence and slice k of every block
       added the same noise.
     - high
     - Each unit's state comes from the host seed, the slice number, the
       block number and its unit number.
     - model tests of I/Q and slice independence; testbench run
       ``generator``
   * - R5
     - With targets loaded for many profiles and traffic on one tag only,
       or frames of two antennas, the estimator waited on its first pair for
       ever.
     - high
     - The estimator leaves a pair as not observed after a host-set number
       of the slice's tapped frames.
     - testbench run ``estimator`` with unused profiles and incomplete
       frames
   * - R6
     - A core reset in the middle of a refit left a mixed factor, and
       profiles never loaded, or shifted through scan, read garbage.
     - high
     - Per-slice profile-valid map, cleared by the core reset and set by a
       profile's last row; a sample of an invalid profile passes unchanged.
     - testbench run ``reset_core`` in mid-refit and mid-traffic, on the RTL
       and, by sign-off's ``gatesim`` check, on the final netlists from three
       random starts and from all ones, which fill the profile SRAMs and the
       valid maps before reset (run r19).

       Testbench run ``stale_memory``, in which the SRAM models take chosen
       contents from the run's plusargs once the power-up reset holds every
       level (after the 5th ``clk_core`` edge, row T2): every factor word
       holds a stale row (each coefficient -241 + 240j) and every target
       word a stale target that the refit accepts. Until the first commit,
       every tag and antenna of every slice must pass unchanged, with the
       estimator and the refit engine enabled, and ``LOADED0`` to ``7`` must
       read 0. The first committed profile of each slice must then give the
       model's samples, the stale row must be seen to change at least 95% of
       the samples of tags still not loaded, and every pair never committed
       must give the stale target's factor when refitted (row T2). Release
       1.3 (run r19) ran the earlier form of this run, which loaded the
       contents at time 0 and refitted four pairs, in sign-off's ``bench``
       and ``gatesim`` groups of ``lc_top``, ``lc_top-eco1`` and
       ``lc_slice`` (the slice's netlists within the top's bench). That form
       failed on a copy of the RTL whose core reset sets the valid maps or a
       loaded bit, and with a target SRAM model that ignores its plusarg.
       The factor contents cannot be seen at the ports of a correct design,
       so only the run on the copy with set valid maps showed that they
       were loaded. Wrong contents shifted in through scan are not run.
   * - R7
     - An access acknowledged by the core just before a core reset was
       reported as an error although it had taken effect, and a core reset
       shorter than a register clock ran an access twice.
     - medium
     - The core end of the handshake is reset by the register reset, reads
       the core reset as a status, and answers during a core reset with
       acknowledge and error.
     - testbench runs ``reset_core`` and ``reset_reg`` at each phase of a
       register access
   * - R8
     - Three 42 um SRAMs stacked on the slice's east edge made the slice at
       least 126 um tall and the top's aspect ratio about 1.6.
     - high
     - SRAMs side by side, SRAM region at most 84 um tall, top aspect ratio
       at most 1.15.
     - floorplan check (``scripts/check_floorplan.py``) in CI and in the
       closing run's ``check-floorplan`` (run r19); the top's outline goal
       of 40,520 um2 in its sign-off
   * - R9
     - The top's share of the impaired-sample budget (94 ps) was below a
       channel repeater, a slice's length of M7 and a port buffer (about 111
       ps).
     - high
     - Slice budgets of 60% on inputs and 70% on outputs, giving the top 188
       ps each way. The scan enable, which crosses the die to all four
       slices, is taken at 70% and no earlier than 2% (run r14).
     - the top's sign-off timing of its port paths and flat timing across
       both levels (``make flat-timing``), both in the closing run (run r19)
   * - R10
     - A unit-by-unit estimate gave 15,500 to 22,700 cells per slice, and the
       multiplier parameter can only lower the count.
     - medium
     - Count at the first synthesis, size the inverse-CDF table from its
       accuracy target, and correct the planned size rather than pad.
     - first-synthesis cell count per unit (run r01); the size check of
       each level's sign-off against the corrected planned sizes (run r19)
   * - R11
     - A slice receiving a valid sample in every cycle held the single refit
       engine on its row write, so no other slice was refit.
     - medium
     - The slice holds a whole profile and shows ``fw_busy``, and the engine
       serves other slices meanwhile.
     - testbench run ``fullrate_refit``
   * - R12
     - The kit's SRAM simulation models OR a write into the old word, so a
       rewritten profile read old OR new.
     - medium
     - Plain-write simulation models of both SRAMs, named as the macros.
     - testbench run ``refit`` (rewrite of a loaded profile)
   * - R13
     - A reset port falling close to a clock edge reached other flops at
       once through the synchronizer's asynchronous assertion. Flops that
       sample it as data, such as the core end of the handshake or a target
       SRAM's write enable, could take different values and leave a state
       that no reset clears.
     - high
     - Two plain flops follow each synchronizer, so assertion is
       synchronous as well as release.
     - testbench runs ``reset_core``, ``reset_reg`` and ``reset_bus`` with the
       exact cycle numbers of the interface's reset table; the crossings
       check of the top's sign-off (run r19), which finds each raw reset only
       at its synchronizer
   * - R14
     - An idle slice produced no tapped frames, so the frame limit of R5
       never ran out and the estimator stayed on that slice's pair while the
       other slices were never checked again.
     - high
     - A second dwell limit in core cycles runs whether or not the slice has
       traffic; a limit of 0 means the largest value, so neither can be
       turned off.
     - testbench run ``estimator`` with an idle slice
   * - R15
     - A fixed pivot threshold rejected a rounded single interferer (pivot
       -40 target LSBs) unless it was so large that small real powers became
       zero, and a zero pivot with a large entry below it was accepted.
     - high
     - Each pivot's threshold follows from the rounding carried into it, and
       a zero pivot with an entry beyond its Cauchy-Schwarz bound rejects
       the target.
     - refit unit bench over the case list, which holds both examples;
       testbench run ``refit``
   * - R16
     - Slice k of each of the four blocks on the ASIC loaded the same state
       after a common reset, so their impairments were fully correlated.
     - high
     - A block-number strap (``cfg_block_id``) at the top goes into every
       unit's seed.
     - testbench run ``generator`` with block number 2; model seed test
   * - R17
     - The plan did not say what a core reset does to the configuration
       registers and the loaded flags. Keeping them leaves them random at
       power-up, clearing them leaves kept profiles unmonitored.
     - medium
     - A core reset sets the configuration to listed values and clears the
       loaded map; ``REFIT_CMD`` marks a pair loaded again.
     - testbench run ``reset_core``
   * - R18
     - One scan enable reached flops of all three clocks. Timed from the
       core clock's mean arrival (about 300 ps at the top) plus its 50%
       budget, it had about 90 ps left within the 0.9 ns crossing bound to
       reach the 1,056 bus flops, and the top failed setup by 217 ps.
     - medium
     - Each clock domain has its own scan enable (``scan_en``,
       ``scan_en_bus``, ``scan_en_reg``), timed to its own clock, as the
       chains already were.
     - the top's sign-off timing in mode ``shift`` and ``func`` (run r19);
       the scan shift check of every chain of both final netlists
       (``make final-checks``, run r19)
   * - G1
     - The slice's port split was a share of the period (60% in, 70% out).
       At 888.888 ps it would leave the top 157.3 ps to bring a link sum to
       a slice pin and 152.2 ps to take a sample out, against 188.7 and
       188.8 ps at 1.0625 GHz, while the top's wires and absolute port
       budgets stay as they are.
     - medium
     - Link sums and impaired samples have shares of their own, 64% and 74%
       at the grade, which give the top 192.9 and 187.8 ps. Timed at the
       grade, release 1.3's slice used 136 ps of its link budget and
       168 ps of its sample budget (``doc/flow.rst``, speed grades).
     - sign-off of ``lc_slice-g1125`` (port budgets and timing) and of
       ``lc_top-g1125`` (timing against the slice's views), and flat
       timing, run r21
   * - G2
     - The reset ports' and the shift mode's ``set_max_delay`` lines read
       900 ps, over the grade's locked bound of 0.85 ns, which the sign-off
       ``sdc`` check would fail.
     - high
     - Every ``set_max_delay`` of both top modes takes one bound, 900 ps at
       1.0625 GHz and 850 ps at the grade (``constraints/g1125.tcl``).
     - sign-off ``sdc`` and ``exceptions`` checks of ``lc_top-g1125``
       (longest bound 0.85 ns), run r21
   * - G3
     - The top's pins follow the slice's pins and its LEF carries the M8
       and M9 straps, so a change of the slice's outline, pins or either
       grid at the grade would move the top's LEF and pins and break the
       chip floorplan's slot. The utilization rule alone widened the slice
       by 0.432 um at the grade's synthesis.
     - high
     - A grade keeps release 1.3's die and places every signal pin of both
       levels from release 1.3's pin order; the grids are not changed.
     - ``make grade-compare-handoff GRADE=g1125`` (both levels' LEFs and
       pin orders byte for byte equal to release 1.3's) and sign-off's die
       area goals, run r21
   * - G4
     - Grade settings written into the shared SDC, settings or design
       files could change release 1.3's inputs and so its layouts.
     - high
     - Each SDC keeps release 1.3's values and reads ``constraints/GRADE.tcl``
       only when ``LC_GRADE`` names a grade; a level's grade settings are a
       file of their own, and a grade builds in its own folder from patched
       copies.
     - release 1.3's base and changed top DEFs byte for byte equal to run
       r19's, run r21
   * - G5
     - The top's shared sign-off settings named the 1.0625 GHz slice's run
       and views, so the grade's top would be judged against the wrong
       slice.
     - medium
     - ``signoff/lc_top.common.toml`` takes the grade, the slice's build
       folder and its sign-off run as variables that each configuration
       sets.
     - sign-off ``levels`` check of ``lc_top-g1125`` against
       ``lc_slice-g1125``'s report, run r21
   * - S1
     - The 16-bit reject count reaches all ones only after 65,535 rejected
       refits of at least 66 cycles each, some 4.3 million cycles, against
       the bench's watchdog of 400 us and 40 s for all runs, so its
       saturation, clears and faults could not be shown in sign-off's
       bench.
     - high
     - A unit bench of the refit engine (``tests/unit/refit_rejects``)
       starts the count near all ones and covers saturation, a clear at
       all ones, a reject and a clear in one cycle, and a reset at all
       ones. Four planted faults of the reject count run it through
       sign-off's ``command`` entries.
     - ``make test-units`` in CI, and sign-off ``faults`` of
       ``lc_top-eco2``, run r23
   * - S2
     - A spare of each kind within 20 um of every register leaves one or
       two clusters near the counts, some 12 to 25 usable two-input gates,
       where the change needs 80 gates (46 OR2, 23 NOR2 and the wide ANDs)
       around the 46 count registers, so the mapping would stop.
     - high
     - The base keeps an ECO reserve of 1.25 times the change's gates
       within 20 um of every changed register, in clusters of their own,
       and reports the reach before the base is frozen.
     - the spare stage's report and ``make check-spares`` on the base,
       and the change's mapping table (change note of ``count_saturate``,
       *Mapping by cluster*), run r23
   * - S3
     - The router's ECO route runs over the whole top up to M7 and moves
       neighbours and clock trunks whatever their wire type, so any moved
       wire on M5 to M7 would fail the frozen layers.
     - high
     - The changed nets are routed alone on M1 to M4 in a scratch session
       where every other net is held, and spliced into the patched DEF.
       Nets that only gain a load keep their wiring and get a branch. The
       stage stops on a router error or on any wire above M4.
     - sign-off ``frozen`` check of ``lc_top-eco2`` (layers M5 to M9 and
       V4 to V8, base layers, placement, clock tree), run r23
   * - S4
     - Spare flip-flops on ``clk_core`` alone could not serve a ``clk_bus``
       or ``clk_reg`` fix without changing a clock tree's sinks, mixing a
       chain or adding a crossing.
     - medium
     - Spare flops of each domain hang on that domain's own tree and end
       that domain's chains: 8, 9 and the slices' chains on ``clk_core``,
       10 and 11 in the bus stages on ``clk_bus``, 12 on ``clk_reg``.
     - the base's scan shift check (13 and 2 chains), floorplan check and
       sign-off ``crossings``, run r23
   * - S5
     - A thirteenth bench run would exceed sign-off's twelve, and the
       changed top saturates, so it can no longer show a wrap.
     - medium
     - The new cases go into the existing ``count_clear`` run through
       ``eco/count_saturate/tb.patch``. The wrap at a clear stays listed as
       not run for release 1.3 and the base.
     - sign-off ``design`` and ``bench`` checks of ``lc_top-eco2``, run
       r23
   * - S6
     - At power-up the register file's commit flop and pair register hold
       random values for the two edges that the reset synchronizer takes
       to assert, so the target memory can take one random word before the
       reset reaches them. Release 1.5's bench run ``stale_memory``, which
       loaded its stale words at time 0, expected every target word to keep
       them until the first commit, and failed from one of sign-off's
       random starts of the base's synthesized top (pair 104 written from
       seed1). Release 1.3's netlists do the same when given that start.
     - medium
     - The design is not changed: the interface promises target words
       across a core reset, not across power-up, and a gate on the write
       enable from the asynchronous reset would break the reset crossing's
       structure and the rule that a commit in flight at a core reset is
       written. Release 1.5.1 holds the run to the interface instead
       (row T2), and ``doc/interface.rst`` states what the memories hold
       after power-up and across a core reset (*Memory contents*).
     - sign-off ``gatesim`` of ``lc_top-sp``, ``stale_memory`` from all four
       starts of the synthesized and final netlists (seed1's start
       included), run r24; in release 1.5 (run r22) a run of release 1.3's
       synthesized top with seed1's start forced in
   * - T2
     - A run that only moved its fill later would still refit 4 of the 256
       target pairs, so a design that writes the pair register's reset
       value (pair 0) into the target memory in every core reset would pass
       it. A run that fails any write while ``rst_core_n`` is low would fail
       legal writes instead: a commit acknowledged before the reset, which
       the interface completes, a held factor row in the first cycle of a
       slice reset, and the power-up write of pair 104 from run r22's start.
     - high
     - The interface's reset table gives the edge from which a core reset
       holds every level and no memory is written (the 5th ``clk_core``
       edge after ``rst_core_n`` falls). The SRAM models load the stale
       words at the falling edge after it (``+fill_edge=5``), with
       ``rst_core_n`` still low, and the run fails if the edge lies before
       it or after the power-up reset. After the checks before the first
       commit, pair 40 of each slice is refitted and its factor read back
       against the model, then every other pair never committed (244 more,
       248 in all, pair 0 included) is refitted back to back. None may be
       rejected, every pair must then read as loaded, and every antenna of
       every such pair must give the stale target's factor on at least one
       bit-exact sample.
     - testbench run ``stale_memory`` in sign-off's ``bench`` and
       ``gatesim`` groups of all eight configurations, run r24. Planted
       faults ``write_enable_in_reset`` (the target write enable left on
       while the core is held in reset, writing the cleared staging buffer
       to pair 0) and ``other_pair_in_reset`` (a write of pair 77 during
       the reset) in sign-off ``faults`` of ``lc_top`` and ``lc_top-sp``,
       each named against this run. The legal writes pass: a commit
       acknowledged just before a core reset is written in run
       ``reset_core`` (six of seven trials take effect without ``reg_err``),
       and the power-up write of pair 104 in ``gatesim`` from seed1
