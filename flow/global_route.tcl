# Global route stage

set level $::env(LEVEL)
set build build/$level
source flow/corners.tcl
source flow/$level/settings.tcl
source flow/input_hold.tcl

# Clock tree and budgets that follow it
read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source flow/margin.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Keep M5 off the macros' pin edges, from the pins to the macro's own M4 blockage. Where an M5
# track runs there, the router drops vias onto the pins, and the stacked ends break the spacing
# rules with each other and with the macro's rails. Entered on M4 from the side, the pins route
# clean. The blockages only steer routing and go again after it.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_edge_depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set x1 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  set outline [$inst getBBox]
  if {$x1 == [$outline xMin]} {
    set x2 [expr {$x1 + $pin_edge_depth}]
  } else {
    set x1 [expr {$x2 - $pin_edge_depth}]
  }
  odb::dbObstruction_create $block $m5 $x1 $y1 $x2 $y2
}
puts "global_route: M5 kept off the pin edges of the macros"

# Route, with the capacity held back on each layer as the congestion of the trial route showed.
# Without -allow_congestion the stage stops if any overflow is left.
dict for {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
puts "global_route: routing, layer adjustments $route_layer_adjustments"
global_route -congestion_report_file $build/4_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "global_route: %s corner on routes, setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Repair on the routes, then route the changed nets again. Setup and hold are repaired in one
# call: on the input ports both are tight, and separate passes undid each other there.
global_route -start_incremental
repair_electrical $slew_repair_margin
repair_timing -setup_margin $setup_repair_margin -hold_margin $hold_repair_margin
trim_input_hold $hold_repair_margin $setup_repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/4_groute.congestion.rpt
check_placement -verbose

# Antennas. The kit's technology LEF states no antenna rules and the kit has no diode cell, so
# the count is zero here, and any repair would be the detailed router's.
set antennas [check_antennas -report_file $build/4_groute.antenna.rpt]
puts "global_route: $antennas antenna violations"

# Timing on the final routes
read_sdc constraints/$level.func.sdc
estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "global_route: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# Save
write_db $build/4_groute.odb
write_def $build/4_groute.def
report_design_area
report_cell_usage -verbose > $build/4_groute.cells.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/4_groute.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/4_groute.hold.rpt
puts "global_route: wrote $build/4_groute.odb"
