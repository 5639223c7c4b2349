# Layout tool settings of the ECO stage

# Repair without cell moves, so that no base cell beside the new ones moves, and with hold margin
# only at ends that miss it, so that ends that meet hold get no padding buffers
proc repair_free_cells {setup_margin hold_margin} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only -skip_last_gasp \
    -skip_cell_moves
}
