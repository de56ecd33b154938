# Speed grade g1125: clk_core at 1.125 GHz (ps)
# Read by each SDC of both levels and modes after release 1.3's values,
# when LC_GRADE is g1125. Every value not set here is release 1.3's.

# 1/1.125 GHz is 888.8889 ps; the period is rounded down to the femtosecond,
# so that it is at most the grade's locked 0.888888 ns.
set core_period 888.888

# Every set_max_delay, resets and crossings of both modes, at most the
# grade's locked 0.85 ns
set max_delay_bound 850

# Port split of the slice
# The top's wires to and from the slice pins do not shrink with the period,
# and its link and sample ports keep their absolute budgets, so we give it
# back the 188 ps of release 1.3 on those two paths. Timed at this period,
# release 1.3's slice used 136 ps of its 326 ps from a link pin and 168 ps of
# its 237 ps to a sample pin, while its firmware-write and configuration
# inputs had only 30 to 38 ps to spare, so only links and samples move.
set slice_link_share 0.64
set slice_sample_share 0.74
