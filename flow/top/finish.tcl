# Top finishing stage

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/stage_procs.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

# Routed design
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]

# Fill every gap in the rows, then tie the supply pins of the new cells
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "finish: $net does not reach every cell"
  }
}

# Router's own check of the finished layout
drt::check_drc -output_file $reports/6_final_drc.txt
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "finish: $markers router check markers"
puts "finish: [wiring_faults] wiring faults"

# Database, DEF and netlist, before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
puts "finish: wrote $build/6_final.odb, .def and .v"

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_sdc $::env(TOP_SDC)
report_stage finish "extracted"
report_tree_latency
report_stage_files 6_final
report_wire_length -summary
