Levanter-LC specification
=========================

Levanter-LC adds spatially correlated noise and interference to the link sums
of a MIMO channel emulator. Each of its four slices takes one complex link sum
per core cycle, reads one row of a 4x4 lower-triangular Cholesky factor for the
sample's antenna and impairment profile, multiplies it by a complex Gaussian
vector that the four antennas of one sample instant share, and adds the result
to the sample. The top holds the target covariances, a covariance estimator
that compares what the slices add with the targets, a sequential Cholesky
refit engine that turns targets into factors, the host register port, and two
register stages of a neighbour's 528-bit bus. The block is built in ASAP7 at
1.0625 GHz and the emulator ASIC carries four of them.

Ports, registers and the order of requests that meet are in
:doc:`interface`. This document gives the arithmetic, the pipeline, the
floorplan and the clocking, and derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - signal layers
     - planned cells
   * - slice
     - ``lc_slice``
     - 4, hardened, all R0
     - M1 to M5
     - 12,200 and 3 SRAMs (first synthesis; first estimated at 26,000)
   * - top
     - ``lc_top``
     - 1
     - M1 to M7, power on M8 and M9
     - 20,200 of its own and 2 SRAMs (first synthesis; first estimated at 13,000)

All four slices share one netlist and one layout. What differs between them
(slice number, block number) comes in on strap ports tied at the top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk_core``
     - 941.176 ps (888.888 ps at the 1.125 GHz grade)
     - slices, estimator, refit engine, target memory, core end of the register handshake
   * - ``clk_bus``
     - 1000 ps
     - the two bus stages
   * - ``clk_reg``
     - 10 ns
     - register port state machine and its end of the handshake

The clocks are asynchronous to one another and none is divided or generated.
In scan shift every clock runs at 100 MHz from its own port.

The 1.125 GHz speed grade is the same block with ``clk_core`` at
888.888 ps at SS (0.63 V, 100 C) and every other clock, port budget, layer,
drop share, size and outline unchanged. Its crossings and reset ports are
bounded at 0.85 ns, below its period, where the 1.0625 GHz grade's are
bounded at 0.9 ns.

Each reset port has its own synchronizer on its own clock: two flops that
assert asynchronously and release on the clock, followed by two plain flops.
The plain flops make assertion synchronous too, so that every other flop sees
the reset as ordinary synchronous data and cannot take a half-reset state when
the port falls close to a clock edge. All other flops use a synchronous reset
or none, so every functional flop maps to a plain D flop with a scan twin. The
slices receive the synchronized core reset through two more register stages at
the top, as ``rst_n``.

The core end of the register handshake is reset by the register reset
(synchronized on ``clk_core``), not by the core reset. It reads the core reset
as a status and answers an access that arrives during a core reset with
``reg_err`` and no effect.

Slice pipeline
--------------

A sample driven in cycle n is on the output pins in cycle n+8. The eight
register ranks capture at edges E0 to E7.

.. list-table::
   :header-rows: 1

   * - stage
     - edges
     - work
   * - S1
     - E0 to E1
     - input register to the SRAM address {tag, ant}; frame-start and profile-valid bits looked up
   * - S2
     - E1 to E2
     - SRAM read, 96 bits into four factor registers placed at the multipliers; the active noise vector loads for an antenna-0 sample
   * - S3
     - E2 to E3
     - partial products and carry-save compression of each complex product
   * - S4
     - E3 to E4
     - carry-propagate add, four complex products
   * - S5
     - E4 to E5
     - adder tree, sum of the four products
   * - S6
     - E5 to E6
     - scale and round the impairment, zero for an invalid profile; tap register
   * - S7
     - E6 to E7
     - add to the sample delayed from E0, saturate, output register

The SRAM itself is the rank at E1. Its output goes to one register per complex
multiplier before any fan-out, because one read drives 96 bits into sixteen
real multipliers.

Datapath arithmetic
-------------------

Let the factor row of the sample be c0 to c3 (12-bit real and imaginary parts)
and the active noise vector w0 to w3 (12-bit real and imaginary Gaussians).
Each complex product is exact:

    pr_j = cr_j wr_j - ci_j wi_j,  pi_j = cr_j wi_j + ci_j wr_j

and the row sum s = p0 + p1 + p2 + p3 is exact (28 bits). The impairment is
scaled by 2^-7 with rounding half up and saturated to 16 bits:

    n = sat16((s + 64) >> 7)

(arithmetic shift, real and imaginary parts alike). One coefficient LSB thus
adds 2 sample LSBs per unit of Gaussian, and a coefficient of 128 on the
diagonal passes the Gaussian code itself through (n = w). For a profile that is
not valid, n = 0. The output is

    y = sat16(x + n)

``MULTS_PER_PRODUCT`` selects four real multipliers per complex product or
three (the Gauss form). Both give the same exact result.

Noise vector
------------

The two generators of a slice produce one complex Gaussian sample in every
cycle. A four-entry shift register holds the four most recent samples, newest
in entry 0: after the edge that ends cycle t, entry 0 holds the generators'
output of cycle t. It takes a sample in every cycle in which ``rst_n`` is
high and is held at zero in reset. At E2 of a valid antenna-0 sample the active vector loads from the
shift register (wj = entry j), and every later sample of that frame multiplies
its row by it. The shift register and the active vector are cleared by reset.

Because the active vector loads at E2, in step with the factor registers,
back-to-back frames never mix: the last antenna of frame n is multiplied at S3
before frame n+1's vector replaces it.

Gaussian generator
------------------

Each unit has a combined Tausworthe uniform source (the three-component
generator known as taus88, 96 bits of state, period about 2^88) and a
piecewise polynomial inverse of the normal CDF.

One step of the uniform source is

::

    b  = ((s1 << 13) ^ s1) >> 19;  s1 = ((s1 & 0xFFFFFFFE) << 12) ^ b
    b  = ((s2 <<  2) ^ s2) >> 25;  s2 = ((s2 & 0xFFFFFFF8) <<  4) ^ b
    b  = ((s3 <<  3) ^ s3) >> 11;  s3 = ((s3 & 0xFFFFFFF0) << 17) ^ b
    u  = s1 ^ s2 ^ s3

on 32-bit words. The state steps once in every cycle in which it is not
loaded.

The state is loaded in every cycle in which ``rst_n`` is low or
``cfg_reseed`` is high. With id = {block[1:0], slice[1:0], unit} (5 bits) and
seed = ``cfg_seed``:

::

    s1 = (seed              ^ 0x2545F491 ^ (id <<  5)) | 0x00000002
    s2 = (rotl(seed, 11)    ^ 0x6C8E9CF5 ^ (id << 17)) | 0x00000008
    s3 = (rotl(seed, 22)    ^ 0x9E3779B9 ^ (id << 26)) | 0x00000010

The id bits lie clear of the forced bits, so the 32 units of the ASIC start
from different states for any seed. The forced bits keep each component out of
its short all-zero cycles.

The inverse CDF maps u to a Gaussian code. Bit 31 of u is the sign and bits
30 to 0 give a tail probability; the magnitude is a piecewise polynomial of
that probability, segmented by its leading zeros so that the segments narrow
towards the tail. The coefficient table is generated, committed with its
generator, and synthesized as logic. The magnitude is within 1 LSB (1/256) of
the exact inverse CDF for every input, out to the 6.3 sigma that 31 bits
reach, and the code is symmetric about zero. The segmentation and the
arithmetic are given in `Inverse CDF arithmetic`_.

Inverse CDF arithmetic
~~~~~~~~~~~~~~~~~~~~~~

The tail value t = u[30:0] stands for the two-sided tail probability
(t + 1/2) 2^-31 of the magnitude, so the exact magnitude runs from 0 up to
6.34 sigma (code 1623) at t = 0. The octave k of t is its number of leading zeros in 31
bits, 31 for t = 0. Shifting t left by k brings its leading one to bit 30, and
the ten bits below it are the fraction x (0 to 1023). Lower bits of t are
dropped. The table row is {k, x[9]}: octaves 0 to 3 have a quadratic for each
half, the other 28 one for the whole octave, so the 64 rows hold 36 segments.

Each row holds three unsigned coefficients, the offset C0 (14 bits), the slope
C1 (10 bits) and the curvature C2 (7 bits). In exact integer arithmetic

::

    V = C1 - ((C2 * (x >> 4)) >> 5)
    m = ((C0 << 9) - V * x) >> 12
    g = u[31] ? -m : m

which is a quadratic in x / 1024 with C0 in eighths of an LSB and C1 in
quarters. C0 carries half an LSB, so the floor in m rounds to nearest. The
generator script checks that V never falls below 0 and that m fits 11 bits for
every row and fraction that can meet.

The script fits each segment by a minimax quadratic, rounds the coefficients,
and then tries the neighbouring integer values for the least worst error. It
splits an octave only where one quadratic misses its design limit of 0.9 LSB.
The code depends on t only through k and x, so each pair (k, x) covers a run of
consecutive tail values with one code. The exact magnitude falls with t, so
the worst error of a run lies at its first or last value. The script evaluates
the exact inverse CDF at both ends of every run, at most 65,536 points, and
this covers all 2^31 tail values. The worst error is 0.876 LSB, at t =
22,020,096 in octave 6. A Gaussian code therefore never differs from the
exactly rounded value by more than one.

The unit is pipelined as below. The uniform register sits beside the state
and takes u of the state after the step, so the Gaussian of a step taken at
edge E leaves the gauss register at edge E+5, a latency of five cycles. At a
load edge the state takes the seed words and the uniform register takes u of
the old state's step, so the new sequence's first u is taken at the next edge.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work before it
   * - E
     - state and uniform
     - taus88 step or load, u of the stepped state
   * - E+1
     - octave, fraction, sign
     - leading zeros and normalizing shift
   * - E+2
     - C0, C1, C2
     - table lookup
   * - E+3
     - V
     - curvature product and slope
   * - E+4
     - m
     - slope product and offset
   * - E+5
     - ``gauss``
     - sign

Because u always follows a step, a load never shows the seed words
themselves. After a one-cycle ``cfg_reseed`` the old sequence runs on for five
cycles and the new one follows from its first step. While ``rst_n`` is low the
state is reloaded in every cycle, so the pipeline fills with the code of the
first step, and the first seven codes after a reset of seven cycles or more
are equal. The output is known in every cycle once ``rst_n`` has been low for
seven cycles after power-up.

Factor memory and write port
----------------------------

Three 256x32 SRAMs side by side hold one 96-bit row per address {profile,
row}. The write port holds a whole profile (twelve words) and writes each row
into all three SRAMs at once, in a cycle in which the input register holds no
valid sample. A read therefore always wins and a row waits. Rows are written
whole, so a frame can see old and new rows of a profile that is being
rewritten, never half a row. The profile stays valid during a rewrite.

Word 0 of a profile names it, and each row is written once its three words
are held, rows 0 to 3 in order. A row already held can still be written in
the first cycle of a reset, which changes the SRAM but leaves the profile
invalid.

A 64-bit profile-valid map is cleared by reset and sets a profile's bit when
its row 3 is written. It is looked up at S1 with the tag and travels with the
sample. A sample of an invalid profile passes unchanged, so SRAM contents from
power-up, from scan or from a refit cut short by a reset never reach an output.

Estimator tap
-------------

The tap register at S6 shows the impairment n of every sample of every
2^``cfg_decim``-th frame, with its antenna and tag, one cycle before the sample
leaves the slice.

Target memory
-------------

Two 256x128 SRAMs hold the targets, one word pair per {slice, profile}, 16
values of 16 bits. Values 0 to 7 lie in the first SRAM and 8 to 15 in the
second, value v in bits 16(v mod 8)+15 to 16(v mod 8). The host writes the
eight-word staging buffer and commits it to a pair in one write. The estimator
and the refit engine read a whole target in one cycle. A host commit has
priority over a refit read, and a refit read over an estimator read.

Covariance estimator
--------------------

The estimator watches one pair (s, p) at a time. A complete frame is four
tapped samples of slice s with antennas 0, 1, 2, 3 in that order, all with tag
p. For each complete frame it adds the 16 real values of the outer product of
the frame's impairments n0 to n3:

::

    P_ii    += re(n_i)^2 + im(n_i)^2
    P_ij.re += re(n_i) re(n_j) + im(n_i) im(n_j)      (i > j)
    P_ij.im += im(n_i) re(n_j) - re(n_i) im(n_j)

A frame counts at its antenna-3 sample. The estimator computes one value a
cycle, so it is busy for 16 cycles after a counted frame: a frame whose
antenna-3 sample arrives 16 cycles or less after that of the counted frame is
not counted. After 2^k counted frames it
compares each value with the target T in exact integer arithmetic:

::

    abs(P - T * 2^(k+8)) <= tol * 2^(k+8)

The pair is in tolerance when all 16 values pass, and out of tolerance
otherwise, which sets its refit request. k is taken when the pair's target is
read and the tolerance when the comparison starts. The estimator also leaves the pair as
not observed when slice s has shown ``EST_DWELL_FRAMES`` tapped frames of any
tag, or ``EST_DWELL_KCYCLES`` times 1,024 cycles have passed, before 2^k frames
were counted. The frame limit ends the watch at the first tapped antenna-0
sample after that many frames have started, and the cycle limit counts from
the target read. Both are compared live, so lowering one ends the watch at
once. The cycle limit runs whether or not the slice has traffic, so an idle
slice cannot hold the estimator. Clearing the estimator enable drops the pair
in progress with no outcome. It then moves to the next loaded pair in
round-robin order, reads its target, and starts again. The move tests one pair
of the loaded map a cycle, starting after the pair it left. With one pair
loaded, the estimator asks for that pair's target at the 257th edge after the
edge that records its outcome (256 tests, the last of them the pair itself,
and one cycle to take the pair), and the read is made at the next edge unless
a commit or a refit read comes first. With nothing loaded it waits.

Refit engine
------------

The engine scans the 256-bit request map round-robin, skipping pairs whose
slice shows ``fw_busy``. Its scan too tests one pair a cycle. Each scan, the
engine's of the request map and the estimator's of the loaded map, starts
from pair 0 after a core reset and continues after the last pair tested, also
when its enable is set again. For the pair it takes it clears the request bit,
reads the target, computes the factor, and either rejects the target or sends
the twelve words to the slice. The host sees the last pair, its factor words
and the reject count in the registers. A refit is finished when its twelfth
word is sent or its target rejected. Clearing the refit enable stops new
pairs from being taken, and a refit in progress finishes.

The factor L satisfies L L^H = A with A = 32 T, in coefficient LSBs, because
the impairment of a factor row has covariance 2 L L^H times (2 sample LSBs)^2
when each Gaussian has unit variance, and one target LSB is 256 sample LSBs
squared. The factorization is sequential, column by column:

::

    for j in 0..3:
        d_j  = a_jj - sum_{k<j} |l_jk|^2
        s_ij = a_ij - sum_{k<j} l_ik conj(l_jk)          for i > j
        theta_j = eps * (1 + sum_{k<j, l_kk>0} (|re l_jk| + |im l_jk|) / l_kk)^2
        if d_j > theta_j:      l_jj = sqrt(d_j), l_ij = s_ij / l_jj
        elif d_j >= -theta_j:  l_jj = 0, l_ij = 0, and reject if any
                               |s_ij|^2 > 2 theta_j (a_ii + theta_j)
        else:                  reject

with eps = 16, the half LSB of a host value in units of A. theta_j bounds the
error that the rounding of the host's values carries into pivot j, to first
order, so a rank-deficient target whose rounding makes a pivot slightly
negative is still accepted as semi-definite, while a pivot that is truly small
but positive is kept. At a zero pivot the rest of the column must be near zero
too, as it is for any semi-definite matrix (Cauchy-Schwarz on the remaining
Schur complement); otherwise the target is not a covariance and is rejected.

Examples, in target LSBs:

.. list-table::
   :header-rows: 1

   * - target
     - outcome
   * - T = 512 I
     - L = 128 I exactly, so the impairment equals the Gaussian codes
   * - T = 0
     - L = 0, the profile adds nothing
   * - T00 = 100, T10 = 1002, T11 = 10000 (a rounded single interferer)
     - second pivot -40.0 T-LSBs, inside its threshold of 60.7: accepted, rank one
   * - T00 = 36, T11 = 36, T10 = 0
     - both pivots kept, l = 34 on the diagonal
   * - T00 = 0, T10 = 100, T11 = 400
     - zero pivot with a large entry below it: rejected

Each coefficient is rounded to the nearest integer. A coefficient that does
not fit in 12 bits rejects the target. No semi-definite target needs one (the
largest is about 1448), but a target that is accepted only because its
negative pivots lie within their thresholds can give coefficients up to 2047.

For a target whose four pivots are all kept clear of their thresholds (above
twice each), the factor before its final rounding gives L L^H within 0.05
target LSB of A in every such target that the model has drawn; this is a
figure of those draws (`Refit arithmetic`_), not a proven bound. A coefficient
can still differ from the exact factor's rounded value by several LSB where a
pivot is small against the entries before it, because that pivot divides the
rounding of the earlier columns. The target 9383, 20679, 11642, 37655, 7637,
-11358, -5000, 934, -5187, -2780, -1832, -1491, -2444, -4953, -5468, 10415
(values 0 to 15), whose third pivot is about 1,600 in units of A while the
squared magnitude of l21 is about 282,700, gives l33 = 443 where the exact
factor has 441.27. The fixed-point detail is given in `Refit arithmetic`_.

Refit arithmetic
~~~~~~~~~~~~~~~~

The engine computes in integers. Every product goes through one signed
25 x 9 multiplier, three passes for a 25 x 25 product, into a 53-bit
accumulator, so every sum below is exact. A value leaves the accumulator
through an arithmetic right shift (``>>``, which rounds towards minus
infinity) and is saturated to 25 bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - integer held
   * - target entry a = 32 T
     - T 2^29, which is a 2^24
   * - pivot d_j, column sum s_ij (each part)
     - d_j 2^24, s_ij 2^24 in the accumulator
   * - coefficient l below the diagonal (each part)
     - L = round(l 2^12), stored as V = L + 2^11 in 24 bits
   * - coefficient in the factor words
     - c = V >> 12, which is L 2^-12 rounded to nearest, halves up
   * - inverse square root r_j = 1 / l_jj
     - Y 2^(-22-e), with Y in 25 bits and e the normalization exponent
   * - r_j kept for later thresholds
     - R_j = (Y 2^12 >> (9 + e)) + 1, about r_j 2^25 rounded up

The threshold sum is accumulated as

::

    W' = 2^37 + 2^25 + sum over k < j of (|L_jk,re| + |L_jk,im|) R_k

which is (1 + S) 2^37 rounded up, with S the sum in the threshold formula.
If W' reaches 2^48 (1 + S of 2048 or more), theta_j exceeds 2^26. That is
above the magnitude of any pivot the internal ranges allow, and large enough
that the zero-pivot check below cannot fail, so the column is zero without
further arithmetic. Otherwise W = W' >> 25, theta_j 2^24 = 16 W^2, and the
pivot is kept if d_j 2^24 - 16 W^2 > 0, zero if d_j 2^24 + 16 W^2 >= 0 and
rejected otherwise. Rounding W and the R_k up raises theta_j by at most
2^-11 of itself.

At a zero pivot, with Q = min((W^2 >> 22) + 1, 2^23 - 1), which is the
integer above theta_j / 4 (one more than theta_j / 4 where that is whole), and G = s_ij 2^24 >> 26 for each part, the target
is rejected if

::

    16 (G_re^2 + G_im^2) > 256 Q T_ii + 32 Q^2

The right side is at least 2 theta_j (a_ii + theta_j), and Q only reaches
its limit where no check can reject. The floor in G is the one rounding that
leans towards rejecting: for a negative part it can raise the squared
magnitude of s_ij by less than 2^-20 of itself.

A kept pivot is normalized first. With p the position of the leading one of
d_j 2^24 (28 to 44), e = (p - 22) >> 1 and D = d_j 2^24 >> 2e, which lies in
[2^22, 2^24). The estimate of y = 1 / (2 sqrt(D 2^-24)), held as
Y = y 2^23, starts from the seed s 2^14, with s taken from D >> 20:

.. list-table::
   :header-rows: 1

   * - D >> 20
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - s
     - 483
     - 437
     - 402
     - 374
     - 351
     - 332
     - 316
     - 302
     - 290
     - 279
     - 269
     - 260

Each seed minimizes the largest relative error over its interval, which
stays under 6%. Three Newton steps follow, each of them

::

    t = Y^2 >> 23
    v = (3 2^45 - D t) >> 23
    Y = (Y v) >> 23

and then

::

    V_jj = (D Y + 2^(45-e) + 2^(33-e)) >> (34 - e)
    w    = s_ij 2^24 >> (11 + e), saturated to 25 bits
    V_ij = (w Y + 2^34 + 2^22) >> 23

In the last line 2^34 is the bias 2^11 and 2^22 rounds L to nearest. A zero
pivot stores V = 2^11 (c = 0, L = 0) for its column and R_j = 0.

Saturation to 12 bits never shows in an accepted factor. Where w or V_ij
would saturate, a coefficient does not round into 12 bits, and the target is
rejected rather than sent with a clipped coefficient. No semi-definite
target needs such a coefficient, because the magnitude of l_ij is at most
sqrt(a_ii), below 1449. A rejected target leaves every V at 2^11, so its
factor words are zero.

From start to done the engine takes 631 cycles for a target with four kept
pivots, 475 for a rank-one target, 435 for the zero target, and 66 for a
target rejected in column 0.

``model/refit.py`` holds this arithmetic bit for bit, and a floating-point
factorization with the same rules. Over the 390 targets of
``tests/cases/refit_targets.txt`` both take the same decision in every
column, and every coefficient of the 335 accepted targets equals the rounded
exact coefficient. Before rounding, the largest difference is 0.17 LSB, and
0.0083 LSB over the 263 accepted targets whose pivots all lie clear of their
thresholds (kept above 2 theta_j, zero within theta_j / 2). Over the 1,187
such targets of the random draw in the model's tests, the largest difference
before rounding is 0.18 LSB.

Those two sets hold few small late pivots. ``model/refit_accuracy.py`` draws
two more sets of a million targets each (run r25): four complex Gaussian
vectors scaled as in the model's tests, and T = L L^H / 32 for a random
lower-triangular L, which often has a small late pivot. In both sets every
target whose pivots lie clear of their thresholds gets the same decision from
both factorizations; 25 and 146 targets with a pivot near its threshold do
not.
Of the targets with four pivots kept clear (757,933 and 676,366), the factor
before its final rounding gives L L^H within 0.048 and 0.032 target LSB of
A. After rounding, the worst difference of L L^H from A is 73.4 and 90.1
target LSB, the same as for the exact factor rounded. In the Gaussian set no
rounded coefficient is more than 1 LSB from the exact factor's rounded value;
in the second set 202 targets (one in 3,350) have one that is 2 to 13 LSB
from it, because a small pivot divides the rounding of the coefficients
before it, each held to 2^-12. The script also gives the figures of the two
smaller sets above and of the example in `Refit engine`_.

Register block
--------------

The register port state machine on ``clk_reg`` captures a request, passes it
to the core through a four-phase handshake with two-flop synchronizers in each
direction, and returns the core's answer to the host. The address, write data
and direction are held stable in ``clk_reg`` flops while the core's request
line is high, so the core samples them only after its synchronized request
rises. The configuration registers live in the core domain.

Neighbour bus
-------------

``nbr_in`` passes through exactly two registers on ``clk_bus`` to ``nbr_out``,
in its own bit order. The first stage stands in the west column and the second
in the east strip. Both are cleared by the bus reset, and the bus shares no
logic with the rest of the block.

Floorplan
---------

The slice outline comes from 54% utilization, counting cells, taps and macros,
at the first synthesis. The three factor SRAMs stand side by side along the
slice's east edge, unmirrored, so that every pin edge faces west towards the
multipliers. An 8 um gap on each pin side holds no rows, so its tracks are
left to the SRAM pins, and a band of 2.16 um over and under the SRAM row holds
none either, for the wires that turn round the SRAMs' corners into the gaps.
The SRAM region is at most 84 um tall. The input register sits along the
north edge, the output register along the south edge, and the write port and
tap logic along the west edge.

The top places the four slices in a 2x2 array with channels of at most 12 um.
West of the array a column holds the two target SRAMs stacked at the die edge
with pins facing east, ten M4 pitches apart, then the register block, refit
engine and estimator. The first bus stage stands at the east side of the
column and the second in an east strip of 8.1 um, each over the north row of
slices, where the bus crosses on M6. Each stage, with the gate that feeds
each of its flops, is held in a fence during global placement only, so that
the placer cannot scatter it through the channels. Narrow north and south
strips hold the port buffers of the link sums and impaired samples. The bus
pins stand in bit order at the same heights on the west and east edges, two
M6 tracks apart, skipping the positions that face an M6 power strap, and span
106.2 to 186.2 um. The bus stages' placement fences stay 78 um tall. The top's aspect ratio is at most 1.15.

Power comes on M1 and M2 rails and M5 straps in the slice. The top has rails
and M5 straps in its own rows, and a grid of M6 to M9 straps over the whole
die. Sign-off draws a hardened slice's current at the middle of each of its
M5 supply pins, so the horizontal layers come in VDD and VSS pairs centred
on each slice row's pin middles: M6 straps of 0.544 um, 0.4 um apart, and
M8 straps of 1.6 um, 1.04 um apart, both at a pair pitch of 9.504 um (a tenth
of the 95.04 um between the rows' middles). The vertical M7 straps of
0.544 um stand every 5 um of each net, and the M9 straps of 1.4 um every
5 um of each net. The via stacks land on a strap of each layer, since the
deck allows no M6 shape over 0.64 um tall and asks for V7 enclosure that a
bare pad lacks. The 2% static drop is shared as
0.3% in the slice and 1.7% in the top (first planned as 0.5% and 1.5%, and
split again once the slice measured 0.16%), with SRAM power of 1.5 mW per
256x32 and 4 mW per 256x128. The top is fed at points on its M9 straps under
16 um bumps on a 50 um grid per rail, the two rails half a pitch apart, which
stand for the ASIC's bumps. Each slice draws its own 20 mW through its M5
supply pins.

Die areas
~~~~~~~~~

The frozen netlist gives a slice outline of 67.392 x 83.700 um (54%
utilization at the floorplan) and a top outline of 203.904 x 198.720 um
(aspect 1.026). These are the die areas to be held from here on: at most
5,641 um2 for the slice and 40,520 um2 for the top, each a goal of its
sign-off.

Port budgets
------------

The slice's budgets are 60% of the period on inputs and 70% on outputs, at
the slice pin. The top's share of a link sum is then 20% of the period (188
ps) and of an impaired sample also 20%, enough for a port buffer, a channel
repeater and one slice's length of M7.

The scan enable is the exception. It crosses the die from the top's north
edge to all four slices, up to 200 um from the port, so the slice takes it at
70% of the period and the top keeps 20%, as for a link sum. Every other
slice input may arrive from 0, but the scan enable arrives no earlier than 2%
of the period (19 ps). The top's shortest path to the slices at FF is always
longer than that, and the top's hold check against the slice's view holds it
there. Without that floor the slice pads its scan enable tree for a hold time
that the top's distribution already gives.

Size
----

The plan estimated 26,000 cells per slice and 13,000 of top logic. The first
synthesis gave 12,169 per slice (12,017 with three multipliers a product) and
20,159 for the top's own logic, so the planned sizes are corrected here to
12,200 cells per slice and 20,200 of top logic, about 69,000 synthesized cells
for the block. Each level's size limit is a ceiling at twice its planned
size: 24,400 cells per slice and 40,400 for the top. Nothing was added to reach a size and no
function was cut. ``MULTS_PER_PRODUCT`` is 4, the value nearer the old
estimate; the three-multiplier form saved only 1%.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - first synthesis
   * - matrix-vector array and adder tree
     - 8,000
     - 6,509
   * - two Gaussian generators
     - 8,000
     - 2,223
   * - pipeline, delay line, factor and noise registers
     - 3,000
     - 1,020
   * - factor write port, valid map, tap, round and saturate
     - 3,000
     - 2,417
   * - slice, before clock tree and repair
     - 22,000
     - 12,169
   * - estimator
     - 3,500
     - 7,190
   * - refit engine, request map and Cholesky core
     - 4,500
     - 7,362
   * - bus stages
     - 2,700
     - 2,117
   * - register block and handshake
     - 1,500
     - 1,765
   * - target memory wrapper and staging
     - 600
     - 674
   * - top, its own logic
     - 13,000
     - 20,159

The generators are small because the inverse-CDF table, sized from its
accuracy target, has only 64 rows. The top is large because the estimator and
the refit engine hold much state: 688 accumulator bits, two readable 256-bit
maps, the 384-bit factor copy and the target and operand buffers. With four
slices of about 14,000 placed cells and a top of about 30,000, the block holds
about 86,000 placed cells and 14 SRAMs, against the 117,000 first estimated.

RTL freeze
----------

The RTL is frozen at commit 65223b1, the last commit that changed ``rtl/`` or
the SRAM models in ``sim/``. Both levels were routed and judged by sign-off from it
with no change to the function (the top's sign-off is open on its drop, as
the README says). From here on an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.
