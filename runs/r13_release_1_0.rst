Release 1.0 run
===============

The release run took a clean clone of commit 7694413 with an empty build
folder through the whole release sequence::

    make signoff PNR_THREADS=8
    make handoff HANDOFF_RCFIT=<run r08's fit folder>
    make check-handoff HANDOFF_RCFIT=<run r08's fit folder>
    signoff run signoff/lc_slice.toml --release --out build/signoff/release-lc_slice
    signoff run signoff/lc_top.toml --release --out build/signoff/release-lc_top

Sign-off and own checks
-----------------------

``make signoff`` passed every step, and both levels compared their figures
with ``runs/signoff.csv`` (the record of run r12) and passed::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every step passed

The final DEFs and netlists of both levels are byte for byte those of run
r12, and every sign-off figure and own-check figure equals run r12's (setup
+45.6 / +38.8 ps at SS, hold +10.6 / +13.2 ps at FF, drop 0.136% and 1.261%,
correlation 3.6/8.1 and 4.0/10.5 ps, every stage margin met). The GDS files
differ from run r12's only in 580 bytes of the slice's and the same share of
the top's, the stream's time stamps, at equal sizes. The DRC draws of run
r12 were therefore not repeated.

``make signoff`` took 23 min 29 s. Both runs with ``--release``, each with its
own ``--out``, passed with ``signoff/pending`` empty::

    SIGNOFF PASS lc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` built ``build/handoff`` in 2 min 32 s, 50 files in its
manifest, and ``make check-handoff`` took 6 min 22 s. Of the
checks of ``make check-handoff``, every one passed but the slice's timing
views:

::

    PASS layer RC fit
    PASS manifest
    PASS signed-off files of lc_slice
    PASS signed-off files of lc_top
    PASS abstract of lc_slice
    PASS abstract of lc_top
    PASS pin pairs
    FAIL timing view of lc_slice at SS: optimistic by 9.1 ps, scan_en setup to clk_core: 103.8 ps in the view, 112.9 ps on the layout
    FAIL timing view of lc_slice at TT: optimistic by 10.5 ps, scan_en setup to clk_core: 79.6 ps in the view, 90.1 ps on the layout
    FAIL timing view of lc_slice at FF: optimistic by 11.9 ps, scan_en setup to clk_core: 70.0 ps in the view, 81.9 ps on the layout
    PASS timing view of lc_top at SS
    PASS timing view of lc_top at TT
    PASS timing view of lc_top at FF
    PASS constraints of lc_top in func at SS
    ...
    FAIL check-handoff: liberty

All twelve stand-alone SDC runs (two levels, two modes, three corners)
repeated sign-off's worst slacks within 1 ps.

Why the slice's views fail
--------------------------

The slice's Liberty is written by the router from its own extraction,
which gives the cuts no resistance. The check times the final netlist with
sign-off's parasitics, where every via counts, and finds the view optimistic
at the slice's ports by up to 9.1, 10.5 and 11.9 ps at SS, TT and FF, worst
on ``scan_en`` and the factor write port. The top's sign-off reads these
views, so its slack on paths into and out of the slices is optimistic by
about as much. Flat timing of both netlists with sign-off's parasitics sees
the real paths and passes (+38.8 ps setup at SS, +10.6 ps hold at FF).

A build that wrote the slice's views from an extraction with the cuts'
resistance (the platform's via figures, as sign-off's extraction takes
them) passed the check, but the top's clock-tree repair then reached only
+10.0 ps of setup against its 30 ps margin, on ``scan_en`` into the slices,
whose setup time in the view grew by about 7 ps. That change is not in this
release; the miss is listed in the README and the release notes.

Not checked
-----------

- The layer-RC extraction and fit report in the baseline are those of run
  r08, taken from a folder outside the repository. A fit of this release's
  layouts would give other values than the committed ones.
- The slice's timing views, as above.
