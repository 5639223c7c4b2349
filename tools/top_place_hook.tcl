# Top placement settings of laypnr

# Buy period with area, since the top's cells are few beside the room in its channels, and
# go on closing the ends that can meet once the worst one is as good as it gets.
set_opt_config -area_per_period 20 -close_reachable 1
