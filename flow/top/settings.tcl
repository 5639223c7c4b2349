# Top level settings

# Floorplan
#   Channels, including those along the die edges, are at most 12 um wide.
#   Below 6 um a channel has no room for its stage registers and rails.
set channel_max 12.0
set channel_min 6.0
set snap_margin 0.1
set outline_ratio 2.0
set macro_halo {1.08 1.08}
set partition_orientations {
  u_slice0 R0
  u_slice1 MY
  u_slice2 MX
  u_slice3 R180
  u_rollup R0
}

# Pins: west and east on M4, north and south on M5
set pin_layer_west_east M4
set pin_layer_north_south M5

# Power grid: M7 straps over the whole die. Each supply has a strap every 5.4 um, so that the
# short rows of every vertical channel meet both. The two supplies' straps stand 1.35 um apart,
# which leaves room over the partitions for one more strap of each midway.
set strap_width 0.288
set strap_pitch 5.4
set strap_pair_step 1.35

# Bus relays: the upper half of the bits in the north channel, relay stations at most 100 um
# apart from 5 um inside the slices' outer edges, relays of one station 0.9 um apart in a row.
# The relays are LVT, since BUFx4f of RVT left the transfer valid 80 ps short of the east
# stage's clock gates on global routes.
set bus_relay_cell BUFx6f_ASAP7_75t_L
set bus_north_share 0.5
set bus_station_pitch 100.0
set bus_station_inset 5.0
set bus_relay_pitch 0.9
set bus_layers M3-M7

# Relays for nets that pass the roll-up, the key broadcast in the north channel
set relay_cell BUFx4f_ASAP7_75t_R
set north_relay_drivers {u_key.*}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.50

# Bus stage registers, fenced into the west and east channels
set west_stage_cells {u_bus_west.*}
set east_stage_cells {u_bus_east.*}

# Clock tree and repair after it
set tree_max_skew 25
# Delay cells in front of a partition's clock pin, and how early its registers may stay
set tree_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set pin_delay_tolerance 4
set setup_repair_margin 5
set hold_repair_margin 8

# Global route: no capacity held back, since the relays keep the bus to its channels, and a
# buffer at each port that still meets logic after repair
set route_layer_adjustments {}
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_strong_cell BUFx4_ASAP7_75t_L
set port_buffer_setup_margin 20

# Repair on extracted wires after detailed routing
#   Setup to 16 ps: sign-off reads the top's setup about 6 ps worse than this extraction, and the
#   report outputs' weak drivers were left at +10 ps at 800 ps with a 5 ps margin here.
set routed_setup_margin 16
set routed_hold_margin 5
#   Slew and load to 15% inside the limits, as in the partitions, with the scan enables free.
#   Routing can stretch a scan enable net well past what global routing estimated.
set slew_repair_margin 15

# Repair on the finished database
#   Setup to 17 ps, as after routing. Hold to 14 ps: the flat timing across the hierarchy read
#   the core reset's removal check into the slices' reset registers 8.7 ps tighter than the
#   top's own timing, and missed by 0.7 ps in shift mode at FF with a 5 ps margin here.
set eco_setup_margin 17
set eco_hold_margin 14
# Clock trim before that repair (flow/top/clock_trim.tcl): a port register whose clock comes
# more than this lead before the mean of the top's port registers at either corner, and more
# than half of it at both, gets delay cells. 18 ps at SS and 10 at FF, about the ratio of the
# cells' delays between the corners. In run r12 six registers stood 14 ps (SS) and 22 ps (FF)
# below that mean, and an east bus lane 23 and 12 ps; the key stage registers, 13 ps below at
# FF but above the mean at SS, are left as they are.
set trim_leads {slow 18 fast 10}
