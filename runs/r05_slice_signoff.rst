First complete sign-off of the slice
====================================

The slice was taken through the clock tree, routing, fill and GDS by the
committed flow and judged by a whole sign-off run (build/signoff/full-lc_slice,
3 min 56 s). All checks passed except coverage and the run record.

::

    FAIL  coverage     lines 89.091 % (at least 90), 196 of 220 covered
                       branches 80.303 % (at least 90), 106 of 132 covered
    ERROR record       runs/signoff.csv has no row for lc_slice
    SIGNOFF FAIL lc_slice (not signed off): 27 passed; failed: coverage, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +57.1 / +135.1 / +166.3 ps
   * - hold slack, func, SS / TT / FF
     - +21.7 / +10.9 / +6.2 ps
   * - setup slack, shift, SS
     - +4,436 ps
   * - clock latency, skew, slew at TT
     - 153.7 ps at SS, 6.1 ps, 40.1 ps
   * - die, core, utilization
     - 67.4 x 83.7 um, 65.7 x 81.5 um, 58.9%
   * - placed cells, synthesized cells
     - 13,428, 12,169
   * - power on the workload, static drop
     - 20.0 mW (13.5 mW of it the three SRAMs), 0.17% (limit 0.5%)
   * - router violations, DRC markers judged
     - 0, 0
   * - mutants caught, all and control
     - 93.3%, 85.0%

The coverage misses are the deep-tail rows 38 to 63 of the inverse-CDF table
and the saturation of the impairment itself. A row for octave e is selected
with a probability of about 2^-e per sample, and every run starts from the
same seed. The impairment saturates only when several near-full-scale
Gaussian codes meet a factor row at full norm.
The fix is a better test: seeds found offline that drive each deep row, and a
reasoned exclusion for anything that no test can reach.

Mutants that survived, all in logic that the top's ports do not show: the tap
data held while ``tap_valid`` is low (the estimator reads the tap only when it
is valid), a Booth sign bit of the imaginary part of column 3 (every factor's
diagonal is real, so that product is always zero), and bit 6 of the tap's
frame counter (only the largest decimation uses it).

Not judged by this run: flat timing with the top, and the correlation of
global-route slack with the signed-off slack. The SRAM timing and power are
estimates, since their views are typical only.
