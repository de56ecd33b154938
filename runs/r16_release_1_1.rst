Release 1.1 run
===============

The release run took a clean clone of commit cf7ba71, which holds the
record of the closing run (run r15), with an empty build folder and an
empty home folder, through the whole release sequence::

    make signoff PNR_THREADS=8
    make handoff
    make check-handoff
    signoff run signoff/lc_slice.toml --release --out build/signoff/release-lc_slice
    signoff run signoff/lc_top.toml --release --out build/signoff/release-lc_top

Sign-off and own checks
-----------------------

``make signoff`` passed every step, and both levels compared their figures
with ``runs/signoff.csv`` and passed::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every step passed

The final DEFs, netlists and slice views of both levels are byte for byte
those of run r15, every figure of both sign-off reports equals run r15's,
and so does every own-check figure (setup +48.0 / +70.9 ps at SS, hold
+12.4 / +10.7 ps at FF, flat timing +51.9 / +10.7 ps, drop 0.154% and
1.261%, correlation 2.0/4.0 and 10.1/15.2 ps, every stage margin met). The
GDS files differ from run r15's only in the stream's time stamps.

``make signoff`` took 33 min 18 s, longer than run r15's 24 min 15 s because
the DRC draws below ran beside it. Both runs with ``--release``, each with
its own ``--out``, passed with ``signoff/pending`` empty::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` built ``build/handoff`` in 3 min 23 s, 51 files in its
manifest, each with the commit cf7ba71 and a clean tree. ``make
check-handoff`` took 7 min 0 s and passed every check::

    PASS layer RC fit
    PASS manifest
    PASS signed-off files of lc_slice
    PASS signed-off files of lc_top
    PASS abstract of lc_slice
    PASS abstract of lc_top
    PASS pin pairs
    PASS timing view of lc_slice at SS
    PASS timing view of lc_slice at TT
    PASS timing view of lc_slice at FF
    PASS timing view of lc_top at SS
    PASS timing view of lc_top at TT
    PASS timing view of lc_top at FF
    ...
    PASS check-handoff

All twelve stand-alone SDC runs (two levels, two modes, three corners)
repeated sign-off's worst slacks within 1 ps. The baseline's layer-RC table
equals run r15's.

DRC draws
---------

Sign-off checks a draw of 10 um windows at each level: 36 of the slice's 63
and 84 of the top's 420. Four further draws per level ran with ``--seed``,
each ``--only drc`` with its own ``--out``, on the build of run r15, whose
DEFs equal this run's:

.. list-table::
   :header-rows: 1

   * - seed
     - lc_slice
     - lc_top
   * - default draw (this run)
     - pass (36 of 63 windows)
     - pass (84 of 420 windows)
   * - 11
     - pass, 207 s
     - pass, 426 s
   * - 12
     - pass, 200 s
     - pass, 435 s
   * - 13
     - pass, 236 s
     - pass, 324 s
   * - 14
     - pass, 236 s
     - pass, 323 s

The reports give the count of windows but do not name them, so the union of
the five draws is not known, and some windows of each level may be
unchecked.

Not checked
-----------

- The windows that no DRC draw took.
- The SRAMs have typical-only timing views and no layout, so their paths,
  their power and the drop are estimates.
