# Placement stage

set level $::env(LEVEL)
set build build/$level
source flow/platform.tcl
source flow/$level/settings.tcl

# Floorplan and constraints
read_db $build/1_floorplan.odb
read_sdc constraints/$level.func.sdc
source flow/margin.tcl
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

# Spare cells
source flow/$level/spares.tcl
source flow/spares.tcl

# Chains by location
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# Port buffers; buffer_ports passes over the inputs under case analysis, so those get theirs here
buffer_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Set each memory clock gate beside its macro's clock pin, at the nearest place on a row. Rows
# stop at the macros' halos, so no gate can stand at the pin itself.
proc nearest_row_place {x y width} {
  global block
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set place_x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set place_y [$box yMin]
    set distance [expr {abs($place_x + $width / 2 - $x) + abs($place_y + [$box dy] / 2 - $y)}]
    if {$distance < $best_distance} {
      set best [list $place_x $place_y]
      set best_distance $distance
    }
  }
  return $best
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not by a clock gate"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [nearest_row_place $pin_x $pin_y [[$gate getMaster] getWidth]] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    puts [format "place: %s beside %s/%s, %.2f um from the pin" [$gate getName] [$inst getName] \
      [[$iterm getMTerm] getName] [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]]
  }
}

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
