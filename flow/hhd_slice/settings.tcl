# Level slice settings

# Floorplan
# Outline of release 1.0 and 1.0.1, frozen since RTL freeze
set released_die {133.92 79.92}
set utilization 0.52

# Height of the die as in the partition interface (79.92 um) less the margins; the width follows
# from the area
set fixed_core_height 75.6
set core_margin 2.16
set hold_buffers_per_input 4

# Way row along the north edge, in mirrored pairs. The two pin edges of a pair send about 290
# signals south through their gap; on M3 and M5 (36 and 48 nm pitch) at 60% use that takes
# about 10 um, and M6 over the macros carries the rest.
set pin_gap 9.072
set pair_gap 1.944
set macro_halo 1.08
set mouth_depth 6.48

# Spare room for the sticky eviction change, beside the minimum select
set spare_size {10.8 6.48}

# Placement
set place_density 0.62

# Clock tree
#   LVT buffers take about 50 ps off the insertion at the slow corner. The port budgets count
#   from the mean arrival with no common path to credit, so the derates on the insertion narrow
#   the window of every input path, and a shorter tree leaves more of it. BUFx24 is left out,
#   because the tree builder put it on light loads, where its own delay made the roll-up's tree
#   45 ps longer (7 ps here).
set tree_max_skew 20
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Port registers kept within this many ps of the mean arrival at the slow corner
set port_register_tolerance 5
# Delay cells that may raise the mean arrival at the root, one step at a time
set tree_delay_cells {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Macro clocks, 20 ps ahead of the registers' mean at the slow corner, through a buffer and the
# memory clock gates
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_trunk_buffer BUFx16f_ASAP7_75t_L
set macro_clock_gate ICGx5_ASAP7_75t_L
set macro_clock_lead 20

# Repair after the tree and on global routes. Repair sizes every cell for slack and area and
# takes setup down to its margin on paths that met, hold delay cells included, so the margin is
# about the setup slack that the layout keeps: 12 ps, for 10 ps at sign-off.
set setup_repair_margin 12

# Slew and load kept 15% inside their limits on estimated routes, since extraction after
# detailed routing read up to 8% more slew on a weak driver with a wide fanout
set slew_repair_margin 15
set hold_repair_margin 8

# Routing
#   No layer is held back, because the trial route used 14 to 22% of each layer and its one hot
#   spot, 116% of what detailed routing can fill over 0.9% of the die, lies over the way macros,
#   where only M5 and M6 are free. Detailed routing closed with no violation.
#   On the extracted wires, ends that the estimates missed are repaired to these margins.
set route_layer_adjustments {}
set route_setup_margin 12
set route_hold_margin 3

# Hold of the inputs at FF on the extracted wires, with their delay cells trimmed or topped up to
# it. Sign-off read the roll-up's inputs 2.2 ps below the flow, and the top needs 5 ps.
set input_hold_margin 10
