# Roll-up spares

set spare_layout grid
set spare_share 0.01
set spare_cluster_size 10
set spare_grid_types {
  SDFHx1 INVx1 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2
  AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 HB1xp67
}

# Share of the trial route's cells, the most used, that takes no spare
set spare_hot_share 0.05
