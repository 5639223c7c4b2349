# Top placement

source flow/top/settings.tcl
source flow/top/read.tcl
set build $::env(TOP_BUILD)

# Floorplan and constraints
read_db $build/1_floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Settings of the layout tool in use, given by the make include
if {[info exists ::env(TOP_PLACE_HOOK)] && $::env(TOP_PLACE_HOOK) ne ""} {
  source $::env(TOP_PLACE_HOOK)
}

# Fence the bus stages into the edge channels beside their pins
proc fence {name patterns box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [get_cells $patterns] {
    $group addInst [$block findInst [get_full_name $cell]]
    incr count
  }
  if {$count == 0} {
    error "place: no cells match $patterns for the $name fence"
  }
  puts [format "place: %d cells fenced into %s (%.2f %.2f %.2f %.2f)" $count $name {*}$box]
}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set west_edge [expr {[[[$block findInst u_slice0] getBBox] xMin] / double($dbu) - [lindex $macro_halo 0]}]
set east_edge [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu) + [lindex $macro_halo 0]}]
fence west_stage $west_stage_cells [list 0 0 $west_edge $die_height]
fence east_stage $east_stage_cells [list $east_edge 0 $die_width $die_height]

# Global placement, timing driven
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density

# Chains by location, then placement again around the new links
source flow/top/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Relays in the edge channels for nets that pass the roll-up
source flow/top/relays.tcl
estimate_parasitics -placement
write_db $build/2_1_global.odb
write_def $build/2_1_global.def

# Repair slew, load and fanout, then setup. The scan enables are held by case analysis, which
# would leave their nets to every flop and partition unbuffered, so free them for this step.
puts "place: electrical repair"
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Relay the new nets of the repair that pass the roll-up too, such as those of the scan enables
source flow/top/relays.tcl
detailed_placement
estimate_parasitics -placement
puts "place: setup repair"
repair_timing -setup

# Relay what the setup repair buffered across the roll-up, then make the sites legal
source flow/top/relays.tcl
detailed_placement
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/2_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/2_place_hold.txt
report_worst_slack -max > $reports/2_place_summary.txt
report_tns >> $reports/2_place_summary.txt
report_design_area >> $reports/2_place_summary.txt
set summary [open $reports/2_place_summary.txt]
puts "place: [read $summary]"
close $summary

# Save
write_db $build/2_place.odb
write_def $build/2_place.def
puts "place: wrote $build/2_place.odb and $build/2_place.def"
