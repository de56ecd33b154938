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
     - 26,000 and 3 SRAMs
   * - top
     - ``lc_top``
     - 1
     - M1 to M7, power on M8 and M9
     - 13,000 of its own and 2 SRAMs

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
     - 941.176 ps
     - slices, estimator, refit engine, target memory, core end of the register handshake
   * - ``clk_bus``
     - 1000 ps
     - the two bus stages
   * - ``clk_reg``
     - 10 ns
     - register port state machine and its end of the handshake

The clocks are asynchronous to one another and none is divided or generated.
In scan shift every clock runs at 100 MHz from its own port.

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
in entry 0. At E2 of a valid antenna-0 sample the active vector loads from the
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

(To be completed with the generator.)

Factor memory and write port
----------------------------

Three 256x32 SRAMs side by side hold one 96-bit row per address {profile,
row}. The write port holds a whole profile (twelve words) and writes each row
into all three SRAMs at once, in a cycle in which the input register holds no
valid sample. A read therefore always wins and a row waits. Rows are written
whole, so a frame can see old and new rows of a profile that is being
rewritten, never half a row. The profile stays valid during a rewrite.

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

It computes one value a cycle, so it is busy for 16 cycles after a frame, and
a frame that completes meanwhile is not counted. After 2^k counted frames it
compares each value with the target T in exact integer arithmetic:

    |P - T * 2^(k+8)| <= tol * 2^(k+8)

The pair is in tolerance when all 16 values pass, and out of tolerance
otherwise, which sets its refit request. The estimator also leaves the pair as
not observed when slice s has shown ``EST_DWELL_FRAMES`` tapped frames of any
tag, or ``EST_DWELL_KCYCLES`` times 1,024 cycles have passed, before 2^k frames
were counted. The cycle limit runs whether or not the slice has traffic, so an
idle slice cannot hold the estimator. It then moves to the next loaded pair in
round-robin order, reads its target, and starts again. With nothing loaded it
waits.

Refit engine
------------

The engine scans the 256-bit request map round-robin, skipping pairs whose
slice shows ``fw_busy``. For the pair it takes it clears the request bit,
reads the target, computes the factor, and either rejects the target or sends
the twelve words to the slice. The host sees the last pair, its factor words
and the reject count in the registers.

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
     - second pivot -39.5 T-LSBs, inside its threshold of 60.7: accepted, rank one
   * - T00 = 36, T11 = 36, T10 = 0
     - both pivots kept, l = 34 on the diagonal
   * - T00 = 0, T10 = 100, T11 = 400
     - zero pivot with a large entry below it: rejected

Each coefficient is rounded to the nearest integer and saturated to 12 bits.
For a target whose pivots all lie clear of their thresholds, every coefficient
is within 1 LSB of the exact factor's rounded value. The fixed-point detail is
given in `Refit arithmetic`_.

Refit arithmetic
~~~~~~~~~~~~~~~~

(To be completed with the refit engine.)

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
multipliers, with an 8 um gap on the pin side for access and hold buffers. The
SRAM region is at most 84 um tall. The input register sits along the north
edge, the output register along the south edge, and the write port and tap
logic along the west edge.

The top places the four slices in a 2x2 array with channels of at most 12 um.
West of the array a column holds the two target SRAMs stacked at the die edge
with pins facing east, then the register block, refit engine, estimator and
first bus stage. A narrow east strip holds the second bus stage and the port
buffers of ``nbr_out``; narrow north and south strips hold the port buffers of
the link sums and impaired samples. The top's aspect ratio is at most 1.15.

Power comes on M1 and M2 rails and M5 straps in the slice, and on an M8 and M9
mesh over the whole top at no more than 20 um per rail. The 2% static drop is
shared as 0.5% in the slice and 1.5% in the top, with SRAM power of 1.5 mW per
256x32 and 4 mW per 256x128. The top is fed at points on its M9 straps on a
50 um grid per rail, which stand for the ASIC's bumps.

Port budgets
------------

The slice's budgets are 60% of the period on inputs and 70% on outputs, at
the slice pin. The top's share of a link sum is then 20% of the period (188
ps) and of an impaired sample also 20%, enough for a port buffer, a channel
repeater and one slice's length of M7.

Size
----

(Counts from the first synthesis follow with the trial netlist.)
