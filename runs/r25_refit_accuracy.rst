Refit accuracy figures and the estimator's move
===============================================

The specification promised that, for a target whose pivots all lie clear of
their thresholds, every coefficient of the refit engine's factor is within
1 LSB of the exact factor's rounded value. That is false, and the interface
and specification left nine behaviours unstated. Run r25 measured what the
refit arithmetic holds with the bit-exact model, and read the RTL for each
behaviour before the documents were changed (commit 3c7eef5). No RTL,
bench, flow, constraint or layout changed, so no build or sign-off was run.

The accuracy run
----------------

At commit d73029b, on this machine with 8 worker processes (88 s)::

    python3 -m model.refit_accuracy --processes 8

``model/refit_accuracy.py`` takes each target through the bit-exact model
(``model/refit.py``) and the floating-point factorization with the same
decision rules. A pivot is clear when it is kept above twice its threshold,
zeroed within half of it or rejected below twice its negative. The factor
before its final rounding is the coefficients held to 2^-12; differences
are taken over the real and imaginary part of every entry on and below the
diagonal. Two runs gave the same figures. The sets:

.. list-table::
   :header-rows: 1

   * - set
     - targets
     - accepted by both
     - clear and accepted
     - four clear kept pivots
   * - case file (``tests/cases/refit_targets.txt``)
     - 390
     - 335
     - 263
     - 130
   * - the model tests' draw (seed 7, ranks 1 to 4)
     - 1,500
     - 1,490
     - 1,187
     - 281
   * - Gaussian: four complex Gaussian vectors, scaled as in the model tests
     - 1,000,000
     - 999,935
     - 831,000
     - 757,933
   * - random factor: T = L L^H / 32, L lower-triangular with entries up to
       a random size from 50 to 1448, kept where T fits 16 bits
     - 1,000,000
     - 976,413
     - 807,075
     - 676,366

For the targets with four clear kept pivots:

.. list-table::
   :header-rows: 1

   * - set
     - L L^H - A, before the final rounding (target LSB)
     - L L^H - A after rounding, model / exact factor rounded (target LSB)
     - coefficient difference before rounding (LSB)
     - targets with a rounded coefficient more than 1 LSB from the exact
       factor's rounded value
   * - case file
     - 0.0270
     - 41.19 / 41.19
     - 0.0083
     - 0
   * - model tests' draw
     - 0.0257
     - 44.53 / 44.53
     - 0.179
     - 0
   * - Gaussian
     - 0.0479
     - 73.44 / 73.44
     - 0.115
     - 0
   * - random factor
     - 0.0317
     - 90.13 / 90.13
     - 13.49
     - 202 (one in 3,348), 2 to 13 LSB

Every clear target got the same decision in every column from both
factorizations; 25 Gaussian and 146 random-factor targets with a pivot
near its threshold did not. In the random-factor set all 202 misses are
targets with four kept pivots; the first is 12837, 21713, 47637, 51182,
-16334, -3433, 11992, 5505, -17091, -3360, -1694, -7989, 4201, 10017,
17863, -1568, whose second pivot is 11.3 target LSB against a threshold of
3.2, and which gives l33 = 267 against an exact 257.75. The case file's
figures for all its accepted targets, 0.17 LSB before rounding and every
rounded coefficient equal to the exact one, and its 263 clear targets'
0.0083 LSB, are those the specification already gave; so are the model
tests' 1,187 and 0.18 LSB.

The three examples
~~~~~~~~~~~~~~~~~~

The script also prints three targets with four clear kept pivots whose
l33 misses the exact factor's rounding:

.. list-table::
   :header-rows: 1

   * - target (values 0 to 15)
     - pivots / thresholds, units of A (model)
     - l33, model / exact
     - L L^H - A before rounding
   * - 9383 20679 11642 37655 7637 -11358 -5000 934 -5187 -2780 -1832
       -1491 -2444 -4953 -5468 10415
     - 300,256 / 16.0; 22,860.9 / 146.4; 1,599.6 / 427.2; 196,383.2 / 14,253.7
     - 443 / 441.27 (l32 -715-185i against -715.78-185.66i)
     - 0.0063
   * - 9875 38046 12435 54154 18675 -5143 -516 2682 -2281 5525 -12843
       10334 -29610 13371 6865 4685
     - 316,000 / 16.0; 1,614.7 / 186.3; 38,110.3 / 4,867.9; 152,700.4 / 6,158.6
     - 391 / 388.92
     - 0.0064
   * - 2235 25547 28255 45083 5698 -4884 142 -2152 7490 -3404 3024 3398
       2940 15470 14767 -8719
     - 71,520 / 16.0; 11,123.6 / 526.2; 6,966.4 / 3,181.7; 55,877.0 / 7,251.9
     - 236 / 231.98
     - 0.0034

The exact factorization's third pivot of the first target is 1,594.5 in
units of A; the model's, 1,599.6, already carries the rounding of columns 0
and 1, and dividing by it moves l32 by about 1 LSB and l33 by 2.

The RTL was not simulated at the top for these targets. The refit core's
unit harness (``tests/unit/refit``, built with ``BUILD_DIR`` in a scratch
folder) was run on a scratch case file of the three targets, with the
expected words written by ``model/refit.py``: ``3 passed, 0 failed``, 631
cycles each, so ``lc_cholesky`` gives 443, 391 and 236. That case file is
not kept; adding these targets to the project's case file would be a new
test, which this change does not make.

The estimator's move
--------------------

From ``lc_estimator``: the outcome registers and counts take the outcome at
the edge that ends the LEAVE cycle, and the state returns to SCAN at that
edge. The scan pointer stands one past the pair taken, since it moved on
when that pair was tested and does not move outside SCAN. Each SCAN cycle
tests one bit of the loaded map and registers the hit, and the cycle after
a hit takes the pair and raises the target read. With one pair p loaded,
the 256 tests run p+1 to p (mod 256) in the 256 cycles after the outcome
edge, the 256th registers the hit, and the read request rises at the 257th
edge. The target memory grants it in the same cycle unless a commit or a
refit read is requested, so the SRAM reads at the 258th edge and the watch
starts at the 259th. With ``EST_DWELL_KCYCLES`` at 1 the watch ends after
1,025 cycles (1,024 to count the kilocycle and one to see it), plus one
LEAVE cycle: one watch every 1,285 cycles.

A short simulation of ``lc_estimator`` alone (Icarus Verilog, one pair
loaded, no tap traffic, the grant tied to the request and the data valid a
cycle later; a scratch bench not kept in the project) showed the read
request 257 edges after each outcome edge and an outcome every 1,285
edges, three times over.

The other behaviours, read in the RTL
-------------------------------------

Each was read in the RTL and not simulated:

- Generator load (``lc_taus88``): at a load edge the state takes the seed
  words and ``uniform`` takes ``next1 ^ next2 ^ next3`` of the old state.
- Target value numbering: ``model/refit.py`` (``OFF_DIAGONAL``,
  ``split_target``) and the estimator's value select take values 4 + 2n and
  5 + 2n as the real and imaginary parts of entry n of T10, T20, T21, T30,
  T31, T32.
- ``fw_busy`` (``lc_factor_write_port``): a register set at every edge with
  ``rst_n`` low; at the first edge after the reset, with no word held and
  ``fw_busy`` high, it falls. ``held`` is cleared at every reset edge, so a
  word taken in the first cycle of a reset is dropped too.
- Busy window (``lc_estimator``): ``select_active`` is high in the 16 cycles
  after the edge that counts a frame, and ``take_frame`` needs it low, so a
  frame completing 16 cycles or less after the counted one is not counted
  and one 17 cycles after it can be.
- Scan starts (``lc_refit``, ``lc_estimator``): each ``scan_pointer`` is
  cleared by the core reset, moves only when it tests a pair (SCAN, enable
  high, no hit pending) and holds otherwise.
- Register port (``lc_reg_port``, ``lc_reg_core``): the core end takes the
  access in TAKE, one cycle after its synchronized request is seen, with no
  branch on the direction.
- Tap (``lc_tap``): the four data registers load only at an edge that sets
  ``tap_valid``.
- Factor words once per profile: the top's refit engine sends words 0 to 11
  once each (``lc_refit``, SEND).

Found while reading, and left as it is
--------------------------------------

- A pair whose scan test is registered at the edge at which ``CTRL`` clears
  the refit enable is still taken in the next cycle and refitted, since
  taking a hit does not look at the enable; the specification's "Clearing
  the refit enable stops new pairs from being taken" does not say so. The
  estimator does the same, but aborts at once in READ with no outcome.
- The model tests and the top bench's factor check hold every rounded
  coefficient of a clear target within 1 LSB of the exact factor's
  rounding. That holds for their targets, not for the arithmetic: a correct
  design would fail either check on the three examples above. The checks
  are unchanged.
- The 0.05 target LSB that the specification gives is the largest of the
  model's draws, not a proven bound.
