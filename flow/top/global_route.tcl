# Top global route stage

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/stage_procs.tcl
source flow/input_hold.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

# Clock trees and the budgets that follow them
read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
route_bus_high

# Route
dict for {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
puts "global_route: routing, layer adjustments $route_layer_adjustments"
global_route -congestion_report_file $reports/4_groute_congestion.txt -verbose
estimate_parasitics -global_routing
report_stage global_route "on routes"

# Repair on the routes, then route the changed nets again
global_route -start_incremental
free_roll_up_relays
# Slew and load with the scan enables free, as at placement: held by case analysis, their
# nets would be left as hold repair and legalisation stretch them
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_repair_margin
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_repair_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Size the inputs' hold delay cells to the hold margin. At 800 ps the bus inputs came out of hold
# repair with up to 50 ps of hold to spare at FF, which cost them 100 ps of setup at SS.
trim_input_hold $hold_repair_margin $setup_repair_margin

# Buffers at the ports that still meet logic, now that repair has put its own in front of most
source flow/top/port_buffers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_groute_congestion.txt
check_placement -verbose

# Timing on the final routes
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
report_stage global_route "repaired"

# Port buffers come after repair, which never sizes them. Those on paths short of the margin
# take the stronger cell: the sign-off timed an input's path through a BUFx2 port buffer into a
# lane clock gate's enable 9 ps tighter than this stage does, and missed by 3 ps.
set short_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match port_buffer* [$inst getName]] || [[$inst getMaster] getName] ne $port_buffer_cell} continue
  set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max -scene slow]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < $port_buffer_setup_margin} {
    lappend short_buffers $inst
  }
}
if {[llength $short_buffers]} {
  global_route -start_incremental
  foreach inst $short_buffers {
    $inst swapMaster [[ord::get_db] findMaster $port_buffer_strong_cell]
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/4_groute_congestion.txt
  check_placement -verbose
  estimate_parasitics -global_routing
}
puts "global_route: [llength $short_buffers] port buffers short of $port_buffer_setup_margin ps take $port_buffer_strong_cell"
report_stage global_route "port buffers sized"
report_tree_latency

# Save
write_db $build/4_groute.odb
write_def $build/4_groute.def
report_stage_files 4_groute
puts "global_route: wrote $build/4_groute.odb and $build/4_groute.def"
