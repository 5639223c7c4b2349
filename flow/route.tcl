# Detailed route stage

set level $::env(LEVEL)
set build build/$level
source flow/corners.tcl
source flow/$level/settings.tcl
source flow/input_hold.tcl

# Global routes
read_db $build/4_groute.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source flow/margin.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Route on the tracks
puts "detailed_route: routing with [thread_count] threads"
detailed_route -output_drc $build/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
puts "detailed_route: [detailed_route_num_drvs] violations left"

# Timing on the extracted wires. The estimates before routing can miss an end by a few ps; such
# ends are repaired now, and the nets that changed are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
read_sdc constraints/$level.func.sdc
set setup_worst [sta::worst_slack -max -scene slow]
set hold_worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
puts [format "detailed_route: setup WNS %.1f ps, hold WNS %.1f ps on extracted wires" $setup_worst $hold_worst]
set limit_misses [electrical_misses]
puts "detailed_route: $limit_misses slew and load misses on extracted wires"
set input_worst [input_hold_worst]
puts [format "detailed_route: input hold WNS %.1f ps at FF on extracted wires" $input_worst]
if {$setup_worst < $route_setup_margin || $hold_worst < $route_hold_margin || $limit_misses > 0
    || $input_worst < $input_hold_margin} {
  puts "detailed_route: repair to $route_setup_margin ps of setup and $route_hold_margin ps of hold, then routing the changed nets"
  global_route -start_incremental
  repair_electrical $slew_repair_margin
  repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin

  # Set the inputs' hold delay cells again on the extracted wires, which read inputs trimmed on
  # global routes up to 2.3 ps lower
  trim_input_hold $input_hold_margin $route_setup_margin

  # Repair hold alone once more where the joint pass stopped short of the margin. On release
  # 1.1's base slice it left a register bus input at -0.9 ps at FF.
  if {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast]) < $route_hold_margin} {
    repair_timing -hold -hold_margin $route_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
  puts "detailed_route: [detailed_route_num_drvs] violations left"
}

# Drop the blockages at the macros' pin edges, which only steered the router
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Antennas on the final wires
set antennas [check_antennas -report_file $build/5_route.antenna.rpt]
puts "detailed_route: $antennas antenna violations"

# Save
write_db $build/5_route.odb
write_def $build/5_route.def
report_wire_length -summary
puts "detailed_route: wrote $build/5_route.odb"
