# Top placement settings of laypnr

# Buy period with area, since the top's cells are few beside the room in its channels, and
# go on closing the ends that can meet once the worst one is as good as it gets.
set_opt_config -area_per_period 20 -close_reachable 1

# Leave out the cures against switching neighbours, which no limit of the project asks for. On
# global routes they buffered 3,240 nets into and over the partitions and left setup 600 ps short.
# The setting stays in the database for the later stages.
set_signoff_parts -noise_cures 0
