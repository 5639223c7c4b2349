# Top spares

# Spares beside the top's own cells: bus stages, window timer, ring node, register bus and report
set spare_layout groups
set spare_groups {u_bus_west u_bus_east u_key u_ring u_regbus u_report}

# Spare flops only beside the groups whose registers hang on clk itself. The bus stages clock
# theirs through clock gates and the ring node through ring_clk, so a spare flop there is a lone
# clk sink at the die's edge. Such sinks stretched the tree and spread the port registers' clock
# over 54.2 ps in flat timing at SS, against the 40 ps budget.
set spare_flop_groups {u_key u_regbus u_report}
set spare_share 0.01
set spare_cluster_size 10
set spare_grid_types {
  SDFHx1 INVx1 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2
  AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 HB1xp67
}

# Share of the trial route's cells, the most used, that takes no spare
set spare_hot_share 0.05
