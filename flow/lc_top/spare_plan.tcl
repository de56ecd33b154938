# Spare cells of the top, for the spare stage of the metal-programmable base

# Kinds in every cluster
# Each cluster holds one cell of every kind and a tie pair. Drives are the
# smallest that the set-up allows, except the second inverter and buffer.
set spare_kinds [dict create \
  inv1 INVx1_ASAP7_75t_L inv3 INVx3_ASAP7_75t_L \
  buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L \
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L \
  and4 AND4x1_ASAP7_75t_L and5 AND5x1_ASAP7_75t_L \
  aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L \
  xor2 XOR2x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L]

# Reach and cluster size (um)
# Every register's centre lies within spare_reach of the centre of a spare
# of each kind. The cells of a cluster stand within spare_cluster_radius of
# its point, and the points cover the registers at the reach less that
# radius and less spare_register_drift. The drift allows for the later
# legalizations around new buffers and the clock tree, which moved 99.9% of
# the registers by less than 2 um from where the stage's trial legalization
# put them.
set spare_reach 20.0
set spare_cluster_radius 2.5
set spare_register_drift 2.0
set spare_grid_pitch 2.0

# Beyond the clusters that the reach needs, more are added while all spares
# stay within this count, about 2% of release 1.3's 31,330 placed cells of
# the top's own
set spare_cell_target 600

# ECO reserve
# Per group: a name, the register names that the change touches, how many
# of them there are, and the cells kept for it within the reach of every one
# of them. The counts are 1.25 times those of the planned change, rounded up.
set spare_reserve {
  estimator {^u_estimator\.count_(in|out|unobserved)\[\d+\]$} 30 {or2 38 nor2 19 and5 4 and2 4 inv1 2}
  refit {^u_refit\.reject_count\[\d+\]$} 16 {or2 20 nor2 10 and5 2 and4 2 and2 2 inv1 2}
}
set spare_reserve_radius 6.0

# A reserve group's cells are split into clusters of their own, so that no
# tie-low cell drives more than this many inputs
set spare_tie_loads 48

# Spare flops at the end of every chain, on the chain's clock
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flops_per_chain 4
set spare_flop_radius 5.0

# The bus clock's spare flops stand among the bus stages' registers, not
# beside its reset synchronizer at the north pins
set spare_flop_sites [dict create clk_bus {^u_bus\.(west|east)_stage\[\d+\]$}]

# Revision field of the identifier, one tie cell a bit
set revision_tie_pattern {^u_reg_file\.u_revision\.g_bit\[(\d+)\]\.g_(low|high)\.u_tie$}
set revision_bits 16
