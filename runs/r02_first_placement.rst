First placement
===============

The first placement of both levels ran on the constraints as drafted before
their first commit. The slice met the period with 24 ps to spare. The top
missed by 93.4 ps (TNS -471.3 ps).

::

    cfg_block_id[0] -> u_slice2/cfg_block_id[0]   slack -93.4 ps
    scan_en -> u_slice3/scan_en                    slack -39.4 ps
    u_estimator.first_low[8] -> u_estimator.value_sum[29..32]   slack -46.6 ps

The first two are budget conflicts, not logic. The draft gave the strap a
60% input delay at the top and the slice's strap pin a 60% budget as well, so
the top had no time at all for its wire to the slices. Scan enable had 50% at
both levels, with the same effect. The third is a long carry chain in the
estimator.

The fix was in the constraints. The strap is tied off at the ASIC and static,
so its arrival at the top is now budgeted at 20% of the period, which leaves
the top the same 40% to the slice pins that a link sum gets. The slice's scan
ports now take the slice's ordinary budgets (60% in, 70% out), which leaves
the top 10% of the period from its 50% scan ports. The estimator path was left
for the next run, since it was within the placement aim.

Not checked: clock trees, routing, hold at FF.
