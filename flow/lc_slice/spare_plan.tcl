# Spare cells of the slice, for the spare stage of the metal-programmable base

# Kinds in every cluster
set spare_kinds [dict create \
  inv1 INVx1_ASAP7_75t_L inv3 INVx3_ASAP7_75t_L \
  buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L \
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L \
  and4 AND4x1_ASAP7_75t_L and5 AND5x1_ASAP7_75t_L \
  aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L \
  xor2 XOR2x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L]

# Reach and cluster size (um)
set spare_reach 20.0
set spare_cluster_radius 2.5
set spare_register_drift 2.0
set spare_grid_pitch 2.0

# Beyond the clusters that the reach needs, more are added while all spares
# stay within this count, about 2% of release 1.3's 13,351 placed cells
set spare_cell_target 250

# No ECO reserve in the slice
set spare_reserve {}
set spare_reserve_radius 6.0
set spare_tie_loads 48

# Spare flops at the end of both chains
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flops_per_chain 2
set spare_flop_radius 5.0
set spare_flop_sites [dict create]

# The identifier lives at the top
set revision_tie_pattern {}
set revision_bits 0
