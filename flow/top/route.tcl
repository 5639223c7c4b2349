# Top detailed route stage

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/stage_procs.tcl
source flow/input_hold.tcl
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

# Size the inputs' hold delay cells again on extracted wires, and route the changed cells
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts [format "detailed_route: input hold WNS %.1f ps at FF on extracted wires" [input_hold_worst]]
set masters_before [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
global_route -start_incremental
trim_input_hold $routed_hold_margin $routed_setup_margin
detailed_placement
global_route -end_incremental
if {$masters_before ne [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]} {
  detailed_route -output_drc $reports/5_route_drc.txt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  puts "detailed_route: [detailed_route_num_drvs] violations left after the input trim"
}

# Repair setup and hold on extracted wires, routing the changes and extracting again each round
puts "detailed_route: repair on extracted wires"
free_roll_up_relays
repair_on_extracted_wires $routed_setup_margin $routed_hold_margin $bottom_layer $top_layer
puts "detailed_route: [detailed_route_num_drvs] violations left after repair"

# Slew and load on extracted wires, the scan enables' nets included
repair_electrical_on_extracted_wires $slew_repair_margin $bottom_layer $top_layer
puts "detailed_route: [detailed_route_num_drvs] violations left after the electrical repair"
report_stage detailed_route "repaired on extracted wires"

# Save
write_db $build/5_route.odb
write_def $build/5_route.def
report_wire_length -summary
puts "detailed_route: wrote $build/5_route.odb and $build/5_route.def"
