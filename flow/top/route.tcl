# Top detailed route stage

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/stage_procs.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

# Global routes
read_db $build/4_groute.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
route_bus_high

# Route on the tracks
lassign [split $signal_layers -] bottom_layer top_layer
puts "detailed_route: routing $bottom_layer to $top_layer with [thread_count] threads"
detailed_route -output_drc $reports/5_route_drc.txt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
puts "detailed_route: [detailed_route_num_drvs] violations left"

# Repair setup and hold on extracted wires, routing the changes and extracting again each round
puts "detailed_route: repair on extracted wires"
free_roll_up_relays
repair_on_extracted_wires $routed_setup_margin $routed_hold_margin $bottom_layer $top_layer
puts "detailed_route: [detailed_route_num_drvs] violations left after repair"
report_stage detailed_route "repaired on extracted wires"

# Save
write_db $build/5_route.odb
write_def $build/5_route.def
report_wire_length -summary
puts "detailed_route: wrote $build/5_route.odb and $build/5_route.def"
