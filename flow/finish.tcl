# Finishing stage

set level $::env(LEVEL)
set build build/$level
source flow/corners.tcl
source flow/clock_report.tcl

# Routed design
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]

# Fill every gap in the rows with fillers of each threshold, then tie their supply pins
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "finish: $net does not reach every cell"
  }
}

# Router's own check of the finished layout
drt::check_drc -output_file $build/6_final.drc.rpt
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "finish: $markers router check markers"
set faults [wiring_faults]
puts "finish: $faults wiring faults"

# Database, DEF and netlist, before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
puts "finish: wrote $build/6_final.odb, .def and .v"

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_sdc constraints/$level.func.sdc
foreach scene {slow fast} {
  puts [format "finish: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_clock_arrivals finish

# Reports
report_design_area
report_cell_usage -verbose > $build/6_final.cells.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/6_final.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.limits.rpt
report_wire_length -summary
