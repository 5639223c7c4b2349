# Level slice settings

# Floorplan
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
