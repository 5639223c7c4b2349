# Level slice spares

# Cells of the sticky eviction change, by type, before the margin: the patch mapped onto the
# pool in run r11 (249 gates, 7 flops), and buffers and delay cells for relief and hold beside
# the registers that it reads
set spare_need {
  SDFHx1 7 INVx1 40 BUFx2 8 BUFx4 12 NAND2x1 27 NOR2x1 7 AND2x2 21 OR2x2 36
  AOI21x1 17 OAI21x1 33 AOI22x1 11 OAI22x1 57 HB1xp67 6
}
set spare_need_margin 1.5

# Gates of the change at the threshold of the paths that they join, whose cells are mostly SLVT
set spare_need_flavour SL

# Buffers beside the count thresholds, which the change reads 45 um east of the spare room
# through SDFHx1 outputs: in the trials these loads alone cost up to 40 ps
set spare_relief {
  threshold* {BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 BUFx2 BUFx2}
}

# The change's registers, which its flops stand beside, and how far around the spare room its
# cells may go
set spare_need_registers {write_mask* g_way*u_way.forward_*}
set spare_need_reach 4.0
set spare_flop_reach 5.0

# General spares over the rest of the rows
set spare_layout grid
set spare_share 0.01
set spare_cluster_size 10
set spare_grid_types {
  SDFHx1 INVx1 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2
  AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 HB1xp67
}

# Share of the trial route's cells, the most used, that takes no spare
set spare_hot_share 0.05
