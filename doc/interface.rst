Levanter-LC interface
=====================

This document gives everything that is seen at the ports of ``lc_top`` and
``lc_slice`` and in the host registers. A testbench can be written from it
together with the arithmetic in the specification (:doc:`specification`).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - link sum and impaired sample (I, Q)
     - 16 + 16
     - two's complement integers, one LSB is the sample LSB
   * - impairment on the tap (I, Q)
     - 16 + 16
     - two's complement integers in sample LSBs, saturated
   * - Gaussian sample
     - 12
     - two's complement s3.8, value = code / 256, unit variance
   * - factor coefficient (real, imaginary)
     - 12 + 12
     - two's complement integers, one LSB is 2 sample LSBs per unit Gaussian
   * - target covariance, diagonal
     - 16
     - unsigned, one LSB is 256 sample LSB squared
   * - target covariance, off-diagonal (real, imaginary)
     - 16 + 16
     - two's complement, same LSB as the diagonal

Top ports (``lc_top``)
----------------------

``N`` is the slice number, 0 to 3. Every input is sampled on the rising edge
of its clock, and every output changes on it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - core clock, 1.0625 GHz
   * - ``clk_bus``
     - in
     - 1
     - 
     - west
     - neighbour bus clock, 1.0 GHz
   * - ``clk_reg``
     - in
     - 1
     - 
     - north
     - register port clock, 100 MHz
   * - ``rst_core_n``, ``rst_bus_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - north, west, north
     - active-low resets, one for each clock domain
   * - ``lnkN_valid``
     - in
     - 1
     - clk_core
     - north
     - a link sum is present
   * - ``lnkN_i``, ``lnkN_q``
     - in
     - 16 each
     - clk_core
     - north
     - link sum
   * - ``lnkN_ant``
     - in
     - 2
     - clk_core
     - north
     - antenna index, 0 starts a frame
   * - ``lnkN_tag``
     - in
     - 6
     - clk_core
     - north
     - impairment profile
   * - ``impN_valid``
     - out
     - 1
     - clk_core
     - south
     - an impaired sample is present
   * - ``impN_i``, ``impN_q``
     - out
     - 16 each
     - clk_core
     - south
     - impaired sample
   * - ``impN_ant``
     - out
     - 2
     - clk_core
     - south
     - antenna index of the sample
   * - ``nbr_in``
     - in
     - 528
     - clk_bus
     - west
     - neighbour bus in
   * - ``nbr_out``
     - out
     - 528
     - clk_bus
     - east
     - neighbour bus out, ``nbr_in`` delayed by two ``clk_bus`` cycles
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - clk_reg
     - north
     - access request and write enable
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - north
     - write data
   * - ``reg_ack``, ``reg_err``
     - out
     - 1 each
     - clk_reg
     - north
     - acknowledge and error
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - north
     - read data
   * - ``cfg_block_id``
     - in
     - 2
     - clk_core
     - north
     - strap, tied differently for each of the four blocks on the ASIC
   * - ``scan_en``, ``scan_en_bus``, ``scan_en_reg``
     - in
     - 1 each
     - clk_core, clk_bus, clk_reg
     - north
     - scan shift enable of each clock domain, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13 each
     - the chain's clock
     - north
     - scan chains, see below

Bus bit k of ``nbr_in`` and ``nbr_out`` sits at the same height on the west
and east edges. ``nbr_out`` equals ``nbr_in`` two ``clk_bus`` cycles earlier,
bit for bit.

Scan chains never mix clock domains, and each domain has its own scan enable
(``scan_en`` for the core, ``scan_en_bus``, ``scan_en_reg``). Chains 0 to 7
are the slices' (slice N holds chains 2N and 2N+1), 8 and 9 the top's core
logic, 10 and 11 the bus stages and 12 the register port. In the RTL every ``scan_out`` bit is 0; the
chains are stitched in the layout.

Slice ports (``lc_slice``)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous active-low reset from the top's fan-out
   * - ``lnk_valid``, ``lnk_i``, ``lnk_q``, ``lnk_ant``, ``lnk_tag``
     - in
     - 1, 16, 16, 2, 6
     - north
     - link sum
   * - ``imp_valid``, ``imp_i``, ``imp_q``, ``imp_ant``
     - out
     - 1, 16, 16, 2
     - south
     - impaired sample
   * - ``fw_valid``, ``fw_addr``, ``fw_data``
     - in
     - 1, 10, 32
     - west
     - factor write word: ``fw_addr`` is {profile[5:0], word[3:0]}, word 0 to 11
   * - ``fw_busy``
     - out
     - 1
     - west
     - a profile is held and not yet written, or the slice is in reset (cycles in `Factor write port`_)
   * - ``tap_valid``, ``tap_ant``, ``tap_tag``, ``tap_i``, ``tap_q``
     - out
     - 1, 2, 6, 16, 16
     - west
     - estimator tap: impairment of a sample of a tapped frame
   * - ``cfg_slice_id``, ``cfg_block_id``
     - in
     - 2, 2
     - west
     - straps for the generator seeds
   * - ``cfg_decim``
     - in
     - 3
     - west
     - tap every 2^``cfg_decim``-th frame
   * - ``cfg_seed``, ``cfg_reseed``
     - in
     - 32, 1
     - west
     - generator seed and reload strobe
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - west
     - scan

Link sums and impaired samples
------------------------------

A slice takes one link sum in every cycle in which ``lnkN_valid`` is high.
There is no backpressure. The impaired sample appears exactly eight
``clk_core`` cycles later: a sample driven in cycle n (captured at the end of
that cycle) is on the ``impN_*`` outputs throughout cycle n+8, with
``impN_valid`` high and ``impN_ant`` equal to the link sum's antenna. Cycles
without a valid link sum give cycles with ``impN_valid`` low, and the data
outputs then hold their last value. The data outputs are not reset, so they
are undefined until the first valid sample after power-up.

A frame is the run of valid samples from one antenna-0 sample up to the next.
The fading engine sends antennas 0, 1, 2, 3 with one tag per frame, but the
slice does not depend on it: every sample uses the factor row of its own tag
and antenna with the noise vector of the frame it falls in. Samples that
arrive after reset and before the first antenna-0 sample use an all-zero
noise vector.

The impaired sample is

    y = sat16(x + n)

where x is the link sum and n the impairment of the specification's
datapath. For a profile whose factor is not valid, n is 0 and the sample
passes unchanged.

Estimator tap
-------------

Frames are numbered from 0 after a slice reset, at each valid antenna-0
sample. Every sample of a frame whose number is a multiple of 2^``cfg_decim``
is shown on the tap one cycle before it leaves the slice: ``tap_valid`` is high
with ``tap_ant``, ``tap_tag`` and the impairment n in ``tap_i`` and
``tap_q``. The tap's data outputs (``tap_ant``, ``tap_tag``, ``tap_i``,
``tap_q``) hold while ``tap_valid`` is low. Samples
before the first frame are not tapped. ``cfg_decim`` is sampled with each
antenna-0 link sum, at the edge that captures it.

Factor write port
-----------------

The top sends one profile as twelve words, in order, with ``fw_valid`` high;
gaps between words are allowed. Words 3r, 3r+1 and 3r+2 form the 96-bit row r
of the factor, word 3r in bits 31:0. Coefficient j of a row (column j) lies in
bits 24j+23 to 24j, imaginary part above the real part. The top writes zeros
above the diagonal.

The slice does not rely on that form. Every coefficient of a row, above the
diagonal or on it and imaginary parts included, enters the exact products of
the specification's datapath arithmetic (section "Datapath arithmetic").

Word 0 is taken only while ``fw_busy`` is low, and its ``fw_addr[9:4]`` names
the profile; the profile field of later words is ignored. Words 1 to 11 are
taken after word 0 in any order, each once per profile, and words 12 to 15
are dropped. The top
sends the twelve words back to back, sharing ``fw_addr`` and ``fw_data``
between the slices with one ``fw_valid`` each.

``fw_busy`` rises in the cycle after word 0 is taken and falls in the cycle
after row 3 is written into the factor memory. A row is written as soon as its
three words are held, in a cycle in which no link sum is read. When row 3 is
written the profile becomes valid. The top sends a new profile only while
``fw_busy`` is low. ``fw_busy`` is high in each cycle that follows an edge at
which ``rst_n`` is low, which runs from the second cycle of a reset to the
first cycle after it. Words sent while ``rst_n`` is low, or in those cycles,
are dropped.

Generator seeds
---------------

Each slice has two generators, unit 0 for I and unit 1 for Q. A unit's state
is loaded from ``cfg_seed``, ``cfg_block_id``, ``cfg_slice_id`` and its unit
number in every cycle in which ``rst_n`` is low or ``cfg_reseed`` is high, as
the specification gives. No two units of the ASIC load the same state.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and holds them.
2. The block raises ``reg_ack``, with ``reg_err`` and, for a read,
   ``reg_rdata``, and holds them.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise ``reg_req`` again in the
   next cycle.

``reg_ack`` comes between 3 and 8 ``clk_reg`` cycles after ``reg_req``
rises, set by the synchronizers (4 to 5 at the nominal clocks). ``reg_rdata``
and ``reg_err`` hold until the next answer, and ``reg_rdata`` is 0 for a
write. A write to a read-only register has no effect and no error, except on
the two count registers ``REFIT_REJECTS`` and ``EST_COUNTS`` (access RO/WC),
where a write of any value clears the counts. An access
reaches the core at the ``clk_core`` edge at which the core end applies it.
Reads and writes take the same number of cycles to reach it. A read
takes the values held before that edge, so an update made at the same edge
is seen only by a later read. ``reg_err`` is high for an address that is
not in the map, and for any access that reaches the core while it is in reset.
Such an access has no effect, and a read returns 0. A read of a write-only
register returns 0 without error. Bits not listed below read as 0 and are
ignored on write.

Registers
~~~~~~~~~

Addresses are word addresses. Reset values are those after a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C430002, 0x4C430003 with ``count_saturate``
     - block identifier (bits 31:16, 0x4C43) and version (bits 15:0)
   * - 0x001
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 estimator enable, bit 1 refit enable
   * - 0x002
     - ``SEED``
     - RW
     - 0x00000001
     - generator seed, to every slice's ``cfg_seed``
   * - 0x003
     - ``RESEED``
     - WO
     - 
     - any write pulses ``cfg_reseed`` of every slice for one cycle
   * - 0x004
     - ``DECIM``
     - RW
     - 0
     - bits 2:0, tap decimation ``cfg_decim``
   * - 0x005
     - ``EST_FRAMES``
     - RW
     - 6
     - bits 3:0, k: the estimator averages 2^k frames; a value above 10 is stored as 10
   * - 0x006
     - ``EST_TOL``
     - RW
     - 0x0040
     - bits 15:0, tolerance in target LSBs
   * - 0x007
     - ``EST_DWELL_FRAMES``
     - RW
     - 0x0400
     - bits 15:0, tapped frames of the slice before a pair is left; 0 means 65,536
   * - 0x008
     - ``EST_DWELL_KCYCLES``
     - RW
     - 0x0100
     - bits 15:0, 1,024-cycle units before a pair is left; 0 means 65,536
   * - 0x009
     - ``STATUS``
     - RO
     - 0
     - bit 0 refit busy, bit 1 estimator watching a pair, bits 11:4 pair watched
   * - 0x00A
     - ``REFIT_CMD``
     - WO
     - 
     - bits 7:0 pair {slice, profile}: marks the pair loaded and requests a refit
   * - 0x00B
     - ``TGT_COMMIT``
     - WO
     - 
     - bits 7:0 pair: writes the staging buffer as its target, marks it loaded and requests a refit
   * - 0x010 to 0x017
     - ``TGT_STAGE0`` to ``7``
     - RW
     - 0
     - staging word w holds target value 2w in bits 15:0 and 2w+1 in bits 31:16
   * - 0x020
     - ``REFIT_LAST``
     - RO
     - 0
     - bits 7:0 last pair finished, bit 8 it was rejected, bits 31:16 refits finished (rejects included)
   * - 0x021
     - ``REFIT_REJECTS``
     - RO/WC
     - 0
     - bits 15:0 targets rejected, bits 23:16 last rejected pair; a write clears bits 15:0 and keeps the pair; the count wraps, or stops at all ones with ``count_saturate``
   * - 0x022
     - ``EST_LAST``
     - RO
     - 0
     - bits 7:0 last pair left, bits 9:8 outcome (1 in tolerance, 2 out of tolerance, 3 not observed)
   * - 0x023
     - ``EST_COUNTS``
     - RO/WC
     - 0
     - bits 9:0 in tolerance, bits 19:10 out of tolerance, bits 29:20 not observed, each wrapping, or stopping at all ones with ``count_saturate``; a write clears all three
   * - 0x030 to 0x03B
     - ``FACTOR0`` to ``11``
     - RO
     - 0
     - the twelve words of the last factor written; a rejected target leaves them unchanged
   * - 0x040 to 0x047
     - ``LOADED0`` to ``7``
     - RO
     - 0
     - loaded map, pair p in word p/32, bit p mod 32
   * - 0x050 to 0x057
     - ``REQUEST0`` to ``7``
     - RO
     - 0
     - refit request map, same layout

A write to a count register clears its counts at the same ``clk_core`` edge
at which any other write takes effect, and a core reset is no longer needed to
start them from 0. The version field of ``ID`` tells the two register maps
apart:

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - writes to ``REFIT_REJECTS`` and ``EST_COUNTS``
   * - 1.1 and 1.2
     - 0x4C430001
     - no effect; the counts clear only at a core reset
   * - 1.3, 1.4, and 1.5 without the change
     - 0x4C430002
     - clear the counts; ``REFIT_REJECTS`` keeps its last rejected pair
   * - 1.5 with the change ``count_saturate``
     - 0x4C430003
     - as 0x4C430002

The change ``count_saturate`` (release 1.5, made in metal on the spare-cell
base) stops each of the four counts at all ones: a count event at 1023 (an
outcome count) or 65,535 (the reject count) leaves the count there, where
the earlier releases wrap it to 0. A write to the register still clears its
counts. A count event in the cycle of the clear is counted after it, so the
count then reads 1, also when it stood at all ones. Bits 23:16 of
``REFIT_REJECTS`` still take every rejected pair, whether or not the count
moved.

A pair is {slice[1:0], profile[5:0]}. Target values are numbered 0 to 15: values
0 to 3 are the diagonal entries T00 to T33, values 4 and 5 the real and
imaginary parts of T10, 6 and 7 those of T20, and so on to 14 and 15 for T32,
in the order T10, T20, T21, T30, T31, T32, where Tij is the covariance of
antenna i with the conjugate of antenna j.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - slice factor memory
     - sample read, pending row write
     - the read is served, the row waits for a cycle without a read
   * - target memory
     - host commit, refit read, estimator read
     - one is served a cycle, in that order of priority; the others wait
   * - refit request bit
     - commit, ``REFIT_CMD`` or out-of-tolerance set, engine clear at the start of a refit
     - the set wins, so the pair is refit again with the newest target
   * - a target committed during its own refit
     - 
     - the refit in progress finishes with the target it read; the commit requests a second refit
   * - two sets of one request bit in a cycle
     - 
     - one request
   * - loaded bit
     - commit or ``REFIT_CMD`` set, core reset clear
     - reset wins
   * - a count of ``REFIT_REJECTS`` or ``EST_COUNTS`` (1.3 on, also at all ones with ``count_saturate``)
     - host write that clears it, count event (a target rejected, a pair left)
       in the cycle in which the clear applies
     - the clear applies first and the event is counted after it, so the count
       reads 1; a target rejected then also becomes the last rejected pair
   * - staging buffer
     - host write, commit
     - accesses are sequential on the port, so they never meet

Resets
------

Each domain's reset is synchronized on its own clock in both directions: the
logic sees a reset a few cycles after the port falls and leaves it a fixed
number of cycles after the port rises. A clock must run while its reset is
held, and a reset must be held for at least 8 cycles of its clock, so that the
generators' pipelines are flushed at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
     - first access after it ends
   * - ``rst_core_n``
     - slice pipelines (``impN_valid`` low), profile-valid maps, factor write
       ports, generators (reloaded), estimator, refit engine, request and
       loaded maps, configuration registers to their reset values, staging
       buffer
     - factor and target memory contents, which no write changes from the
       5th ``clk_core`` edge after ``rst_core_n`` falls until the reset
       ends (`Memory contents`_); the register port and its handshake
     - a link sum captured at the 7th ``clk_core`` edge after
       ``rst_core_n`` rises is processed, one captured at the 6th is dropped;
       a register access that reaches the core from the 5th edge on is served
   * - ``rst_reg_n``
     - the register port and both ends of its handshake; ``reg_ack`` low
     - all core state and configuration
     - ``reg_req`` sampled at the 5th ``clk_reg`` edge after ``rst_reg_n``
       rises starts an access; the core end leaves reset at the 5th
       ``clk_core`` edge
   * - ``rst_bus_n``
     - both bus stages; ``nbr_out`` is 0 from the 3rd ``clk_bus`` edge after
       ``rst_bus_n`` falls until data arrives after release
     - everything else
     - ``nbr_in`` captured at the 5th ``clk_bus`` edge after ``rst_bus_n``
       rises reaches ``nbr_out``

While the core is in reset, every slice drops link sums and holds
``impN_valid`` low, and every register access that reaches the core gets
``reg_err``. An access acknowledged by the core just before its reset has
taken effect and is reported without error. After a core reset no profile is
valid and nothing is loaded, so every sample passes unchanged until the host
commits targets or issues ``REFIT_CMD`` for pairs whose targets the target
memory still holds.

Memory contents
~~~~~~~~~~~~~~~

The factor and target memories are never cleared. After power-up they hold
undefined data, and a core reset keeps whatever they hold. A core reset takes
hold at the 5th ``clk_core`` edge after ``rst_core_n`` falls: from that edge
until the reset ends, every register of the core and of the slices holds its
reset value and no factor or target word is written. Up to that edge a few
writes can still happen:

* At power-up, before the synchronizer asserts the reset, the register
  file's commit strobe and pair register and each slice's write port start
  from random values, so the first edges can write a random word into a
  target pair or a factor row.
* A commit that the core acknowledged just before the reset is completed
  and answered without ``reg_err``. Its target is written by the 3rd edge.
* A factor row that a slice already holds is written in the first cycle of
  the slice's reset, by the 5th edge. The profile stays invalid.

Every word written up to the 5th edge, and every word not written, is kept
across the reset. After power-up the host must commit a pair's target
before it issues ``REFIT_CMD`` for that pair. After a later core reset it
may issue ``REFIT_CMD`` for any pair committed before the reset, which then
refits the kept target.
