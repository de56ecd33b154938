Release 1.5.1: the stale-memory run held to the interface
=========================================================

Release 1.5.1 changes no design, flow or layout of release 1.5. It corrects
the top bench's ``stale_memory`` run, on which the spare-cell base's top
(``lc_top-sp``) was open in run r23, and signs off all eight configurations
again. Run r24 checked the corrected run on run r23's builds and built and
signed off every configuration on a clean clone of commit e6dd1eb, with
``build`` a link to an empty folder and ``HOME`` an empty folder.

The stale-memory run
--------------------

Run r23's ``stale_memory`` loaded its stale words into every SRAM at time
0 and expected every target word to keep them until the first commit. From
sign-off's seed1 start the base's synthesized top writes a random word into
pair 104 at the first ``clk_core`` edge, before the two-edge synchronizer
asserts the reset, and the run refitted that pair (Design review, S6). The
interface promises nothing at power-up, so the run asserted too much. It
also refitted only four of the 256 pairs, so a design that writes during a
core reset could pass it (row T2).

The SRAM models now load the run's words at the falling edge after the
N-th rising edge of their clock when the run passes ``+fill_edge=N``, and
at time 0 otherwise. The run passes ``+fill_edge=5``. The interface's reset
table now gives the 5th ``clk_core`` edge after ``rst_core_n`` falls as the
edge from which every level holds its reset and no memory is written
(*Memory contents*). From the RTL, the core end of the register file takes
the reset at the 3rd edge (two synchronizer stages), so an acknowledged
commit is written by the 3rd edge, and the slices take it at the 5th (two
more fan-out stages), where a held factor row is written. The run fails
when ``+fill_edge`` is missing, below 5 or not inside the power-up reset
(24 edges).

After the checks that were already there before the first commit, pair 40
of each slice is refitted alone and its factor read back against the
floating-point model as before, and the four factors must be equal. Every
other pair never committed (244 pairs, pair 0 included) is then requested
back to back with ``REFIT_CMD``. All refits must finish with no reject,
``LOADED0`` to ``7`` must read all ones, and ``FACTOR0`` to ``11`` the stale
factor. Seven tags at a time beside the identity tag, each slice then
sends samples of every such pair, and every antenna of every pair must give
at least one bit-exact sample through the stale factor.

Diff of the bench files against release 1.5 (commit 05a599b):

.. list-table::
   :header-rows: 1

   * - file
     - change
     - reason
   * - ``tb/lc_top_tb.sv``
     - none
     -
   * - ``tb/lc_top_tests.svh``
     - ``test_stale_memory`` and its heading only (lines 1533 to 1793; 140
       lines in, 7 out): the ``+fill_edge`` check, the equal factors of the four pairs
       40, the back-to-back refit of the other 244 pairs with its reject,
       loaded-map and factor-register checks, and the per-pair sample check
     - load after the reset takes hold, and check every pair never
       committed
   * - ``eco/count_clear/tb.patch``
     - none (it applies to the new files unchanged)
     -
   * - ``sim/fakeram_256x128.v``, ``sim/fakeram7_256x32.v``
     - the ``+fill_edge`` load
     - the load time
   * - ``design.json``, ``designs/lc_slice.json``
     - ``+fill_edge=5`` on the ``stale_memory`` line
     - the load time

``eco/count_saturate/tb.patch`` and the grade's and the base's design files,
which take their runs from ``design.json``, are unchanged.

The run's cost
~~~~~~~~~~~~~~

The 244 refits take the engine about 150 us, so the run now ends at 192 us
of simulated time where it ended at 38 us, within the bench's 400 us
watchdog. On the RTL it takes 2.2 s, and sign-off's ``rtl_simulation_s`` of
all runs together rose from 8.9 to 11.0 s at ``lc_top`` when run alone, and
reads at most 13.4 s in the release run (below), against 40 s. A gate-level
run of the base's final top takes about 30 s. The number of runs is
unchanged: eleven, twelve with ``count_clear``.

Checks on run r23's builds
--------------------------

Before the release run, sign-off's ``bench`` and ``gatesim`` groups ran
with the corrected bench on run r23's layouts of all eight configurations
(sources refreshed with ``make grade-sources``, ``make
eco-count-clear-sources`` and ``make eco-count-saturate-sources``). Every
run passed on the RTL and from all four starts of the synthesized and final
netlists. For ``lc_top-sp`` the only failure left was the pending row, under
which nothing failed any more, so the row was removed.

The power-up write is still there and now lies before the load. A
gate-level bench of the base's synthesized top, built from sign-off's own
command with a monitor on every SRAM write, ran ``stale_memory`` from seed1's
start::

    write addr 104 ... at 0.1230 ns, clk_core edge 1       (both target SRAMs)
    WORD104 after clk_core edge 5 and its falling edge: 10000c00f4001800ec00f400e800f000
    first TGT_COMMIT write, pair 2, at clk_core edge 6220
    stale targets refitted back to back: 244 of 244 requested pairs
    stale factor checked on 244 pairs, 0 rows without a checked sample
    BENCH PASS

After edge 1 no SRAM was written until the first commit's write at
edge 6,225. The same bench
with the models changed to load at time 0 fails as run r23 did ("stale
target of pair 104: target rejected, expected accepted").

The legal write of an acknowledged commit is shown by run ``reset_core``:
in its seven trials of a commit that meets a core reset, six took effect
without ``reg_err`` and were found in the refitted factor, and one was
answered with ``reg_err`` and had no effect.

Planted faults
~~~~~~~~~~~~~~

Two faults in ``rtl/top/lc_target_memory.v`` (``tests/cases/stale_memory_faults``)
are sign-off faults of ``lc_top`` and ``lc_top-sp``, each with ``fails``
naming the ``stale_memory`` run:

.. list-table::
   :header-rows: 1

   * - fault
     - what it does
     - release 1.5's bench
     - release 1.5.1's bench
   * - ``write_enable_in_reset``
     - the target write enable stays on while the core is held in reset,
       writing the cleared staging buffer to pair 0
     - ``stale_memory`` passes (``reset_core`` fails)
     - ``stale_memory`` fails: pair 0's samples pass unchanged (28 errors)
   * - ``other_pair_in_reset``
     - the same, at pair 77
     - ``stale_memory`` passes (``reset_core`` fails)
     - ``stale_memory`` fails: pair 77's samples pass unchanged (20 errors)

A zero target is not rejected (it gives a zero factor), so the reject count
does not show either fault; the per-pair sample check does. Both faults also
move the address of a commit in flight at a reset, which ``reset_core``
catches in either bench.

Release run
-----------

Three chains ran side by side on the clone, each on 4 router threads:
release 1.3, the grade, and the base with the change. Every sign-off ran
inside its ``make`` target with ``--release``, so no configuration was
signed off twice. The grade's and the base's comparison with release 1.3's
hand-off waited for release 1.3's hand-off. No run used ``--record``: the
corrected bench moved no recorded figure, and sign-off's ``record`` check
held every configuration to the rows of ``runs/signoff.csv``.

::

    make signoff PNR_THREADS=4 SIGNOFF_FLAGS=--release                           (3,049 s)
    make eco-count-clear PNR_THREADS=4                                           (148 s)
    make eco-count-clear-signoff SIGNOFF_FLAGS=--release                         (1,453 s)
    make handoff; make check-handoff                                             (248 s, 396 s)
    make eco-count-clear-handoff; make eco-count-clear-check-handoff             (175 s, 454 s)

    make signoff GRADE=g1125 PNR_THREADS=4 SIGNOFF_FLAGS=--release               (3,143 s)
    make handoff GRADE=g1125; make check-handoff GRADE=g1125                     (281 s, 823 s)
    make grade-compare-handoff GRADE=g1125

    make signoff VARIANT=sp PNR_THREADS=4 SIGNOFF_FLAGS=--release                (3,294 s)
    make eco-count-saturate VARIANT=sp                                           (59 s)
    make eco-count-saturate-signoff VARIANT=sp SIGNOFF_FLAGS=--release           (1,499 s)
    make handoff VARIANT=sp; make check-handoff VARIANT=sp                       (212 s, 407 s)
    make eco-count-saturate-handoff VARIANT=sp
    make eco-count-saturate-check-handoff VARIANT=sp                             (195 s, 466 s)
    make grade-compare-handoff VARIANT=sp

The run took 6,252 s, every step returned 0, and the clone's tree stayed
clean, so every manifest names commit e6dd1eb with a clean tree.

Layouts
~~~~~~~

Every DEF came out byte for byte as in run r23:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF (sha256, first 8 digits), runs r23 and r24
   * - release 1.3's slice, release 1.2's top, release 1.3's changed top
     - ``b5d5dd01``, ``bd9f6bd3``, ``fc7dd22e``
   * - the grade's slice and top
     - ``54859c88``, ``979568f6``
   * - the base's slice and top, the changed top
     - ``05e38440``, ``8b825b4b``, ``c55abfea``

Sign-off
~~~~~~~~

::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lc_top-eco1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lc_slice-g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top-g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lc_slice-sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top-sp: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lc_top-eco2: 32 passed; not applicable: antenna, rebuilt

Each report reads ``"release": true``, and ``signoff/pending`` is empty.
``lc_top`` and ``lc_top-sp`` now have a ``faults`` check, the two planted
writes, both caught by ``stale_memory`` as above. Every figure of each
report equals the one of run r23's ``--release`` run of that configuration
but ``rtl_simulation_s``, the simulator's time for all runs together, which
rose with the longer run (``lc_top`` 6.3 to 8.5 s, ``lc_top-eco1`` 6.6 to
12.2 s, ``lc_top-sp`` 6.3 to 13.4 s, with three chains running). Coverage
and mutants read as in run r23's ``--release`` draw, for example 93.3% and
85% of the slice's mutants and 100% and 95% of the top's. Each ``make
signoff`` and each ECO's checks ended "every step passed" and "every check
passed", with flat timing, clock arrivals, SLVT share, correlation, margins,
scan shift, reset, floorplan and spare checks where the build has them.

Hand-offs
~~~~~~~~~

All five hand-offs (release 1.3's two levels, release 1.3's changed top,
the grade, the base and the changed base) were rebuilt and passed ``make
check-handoff`` or its ECO form, and ``make grade-compare-handoff`` found
the grade's and the base's LEFs and pin orders equal to release 1.3's. Each
manifest was compared with run r23's by file name, size and sha256: of 53
to 57 files, the same ten differ in each, the two GDS files, the six
stand-alone SPEFs and the two SPEFs of the layer RC baseline. Each SPEF
differs from run r23's in its ``*DATE`` line alone (40 files compared with
``diff``), and each GDS is equal to run r23's once the time stamps of its
``BGNLIB`` and ``BGNSTR`` records are set to zero (8 files, compared by a
record reader written for this comparison and not kept in the project,
which reported two different layouts and a GDS with one changed
coordinate byte as different). Every other view is byte for byte run r23's.

Not run
-------

No ``--seed`` DRC draws were made; run r23's draws stand for the same
layouts. No picture was redrawn, since every DEF is unchanged. The planted
writes are faults of ``lc_top`` and ``lc_top-sp`` only.
