# Placement stage

set level $::env(LEVEL)
set build build/$level
source flow/platform.tcl
source flow/$level/settings.tcl

# Floorplan and constraints
read_db $build/1_floorplan.odb
read_sdc constraints/$level.func.sdc
set_routing_layers -signal M2-M6 -clock M2-M6

# Stage record: database, DEF and a line of figures
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts [format "place: %s setup WNS %.1f ps, TNS %.1f ps" $name [sta::worst_slack -max] [sta::total_negative_slack -max]]
  report_design_area
}

# Global placement
puts "place: global placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
save_stage 2_1_global

# Chains by location
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# Port buffers; buffer_ports passes over the inputs under case analysis, so those get theirs here
buffer_ports
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set outside [[$block findBTerm $port] getNet]
  set inside [odb::dbNet_create $block ${port}_buffered]
  foreach load [$outside getITerms] {
    $load disconnect
    $load connect $inside
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] input_${port}_buffer]
  [$buffer findITerm A] connect $outside
  [$buffer findITerm Y] connect $inside
  $buffer setLocation {*}[lrange [[$block findBTerm $port] getFirstPinLocation] end-1 end]
  $buffer setPlacementStatus PLACED
}
global_connect

# Slew, capacitance and fan-out, then setup at the slow corner
puts "place: electrical repair"
repair_design
estimate_parasitics -placement
puts "place: setup repair"
repair_timing -setup
save_stage 2_2_repair

# Legal sites
detailed_placement
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net does not reach every cell"
  }
}
estimate_parasitics -placement
save_stage 2_place

# Reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/2_place.setup.rpt
report_tns > $build/2_place.summary.rpt
report_wns >> $build/2_place.summary.rpt
report_design_area >> $build/2_place.summary.rpt
report_cell_usage -verbose > $build/2_place.cells.rpt

# Congestion from a trial global route, which the database does not keep
global_route -allow_congestion -verbose -congestion_report_file $build/2_place.congestion.rpt
puts "place: wrote $build/2_place.odb"

# Placement gates
source flow/gates.tcl
