First synthesis
===============

Both levels were synthesized at 941.176 ps at SS with the sign-off derates,
LVT flops and SLVT allowed on logic. The figures are the synthesis tool's own
layout estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - MULTS_PER_PRODUCT = 4
     - MULTS_PER_PRODUCT = 3
   * - matrix-vector array (four complex multipliers and adder tree)
     - 6,509
     - 6,339
   * - factor memory and write port
     - 1,834
     - 1,837
   * - two Gaussian generators
     - 2,223
     - 2,269
   * - sample delay, noise vector, tap, round and output
     - 1,191
     - 1,181
   * - input register and slice glue
     - 412
     - 391
   * - slice total
     - 12,169 (SLVT 7.7%)
     - 12,017 (SLVT 12.0%)

The three-multiplier form saves only 1%, because in carry-save form the
pre-adders and the third product's rows cost about as much as the dropped
multiplier. ``MULTS_PER_PRODUCT`` stays at 4, the value nearer the planned
26,000 cells. Both are far below it. The generators came out at 2,200 cells
against 8,000 planned, since the inverse-CDF table sized from its accuracy
target has only 64 rows, and the multiplier array at 6,500 against 8,000.
Following the plan, nothing was added to reach a size, and the planned size is
corrected in the specification.

The top's own logic came out at 20,159 cells against 13,000 planned. The
estimator (7,190) and the refit engine (7,362 with its Cholesky core) are
mostly storage that the specification asks for: 688 accumulator bits, the
256-bit request and loaded maps, the 384-bit factor copy, target and operand
buffers. On ASAP7 each flop with an enable costs a mux as well.

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
   * - estimator
     - 7,190
   * - refit engine and request map
     - 3,165
   * - Cholesky core
     - 4,197
   * - bus stages
     - 2,117
   * - register file, port and handshake
     - 1,765
   * - target memory and staging
     - 674
   * - reset synchronizers and fan-out, glue
     - 912

Not checked here: anything after placement. Both netlists were proved equal
to their RTL by the equivalence checker.
