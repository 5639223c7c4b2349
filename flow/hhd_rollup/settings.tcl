# Roll-up settings

# Floorplan
set utilization 0.54

# Height of two slice rows and the middle channel of the partition interface:
# 2 x 79.92 + 10.8 = 170.64 um of die, less the margins
set fixed_core_height 166.32

# Room for BL0, CB0 and BL1 side by side where they share rows: 3 x 16.72 + 2 x 2.16 um
set min_core_width 54.48
set core_margin 2.16
set hold_buffers_per_input 4
set macro_halo 1.08

# Memories by instance name: candidate buffers CB0 and CB1, baselines BL0 and BL1
set macro_roles {CB0 *cb0* CB1 *cb1* BL0 *bl0* BL1 *bl1*}
set middle_gap 2.16

# Placement
set place_density 0.64
