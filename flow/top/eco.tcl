# Top ECO stage

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/stage_procs.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

# Finished design, extracted again and read back as the finish stage does. Its SPEF read alone
# gave setup 15 ps better, and the extraction alone hold 68 ps worse, than that sequence.
read_db $build/6_final.odb
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.before.spef
read_spef $build/7_eco.before.spef
read_sdc $::env(TOP_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
report_stage eco "before"

# Delay in front of the top's port registers that routing left far before the others
set cells_before [llength [$block getInsts]]
source flow/top/clock_trim.tcl
if {[llength $trim_cells]} {
  report_stage eco "clock trimmed"
}

# Repair the ends that extraction after fill left short of the margins, on the routed database:
# sign-off reads setup some 7 ps worse than this extraction. Fill comes out first to give the
# repair room, and goes back once the changed nets are routed.
set setup_worst [sta::worst_slack -max -scene slow]
set hold_worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set limit_misses [electrical_misses]
if {$setup_worst < $eco_setup_margin || $hold_worst < $eco_hold_margin || $limit_misses > 0} {
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and load misses, repair to %s and %s ps" $setup_worst \
    $hold_worst $limit_misses $eco_setup_margin $eco_hold_margin]
  remove_fillers
  free_roll_up_relays
  route_bus_high
  lassign [split $signal_layers -] bottom_layer top_layer
  repair_on_extracted_wires $eco_setup_margin $eco_hold_margin $bottom_layer $top_layer

  # Repair hold alone where the joint repair stopped short of the margin, with the scan enables
  # free so that shift paths are repaired too. The joint repair takes back a round whose hold
  # gain costs total setup slack, so it can stop well short of its hold margin.
  set hold_worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  if {$hold_worst < $eco_hold_margin} {
    puts [format "eco: hold %.1f ps after the joint repair, hold repair to %s ps" $hold_worst $eco_hold_margin]
    global_route -start_incremental
    with_scan_enables_free {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/5_route_drc.txt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    report_stage eco "hold repaired"
  }
  repair_electrical_on_extracted_wires $slew_repair_margin $bottom_layer $top_layer
  puts "eco: [detailed_route_num_drvs] router violations after the repair"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more than before, fill included"
} else {
  puts [format "eco: setup %.1f ps and hold %.1f ps are within the margins and need no repair" $setup_worst $hold_worst]
  if {[llength $trim_cells]} {
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more than before, fill included"
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "eco: $net does not reach every cell"
  }
}

# Router's own check
drt::check_drc -output_file $reports/7_eco_drc.txt
puts "eco: [llength [[$block findMarkerCategory DRC] getAllMarkers]] router check markers"
puts "eco: [wiring_faults] wiring faults"

# Database, DEF and netlist, then extracted timing at both corners
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/7_eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
read_sdc $::env(TOP_SDC)
report_stage eco "extracted"
puts "eco: [electrical_misses] slew and load misses, the scan enables' nets included"
report_tree_latency
report_stage_files 7_eco
puts "eco: wrote $build/7_eco.odb, .def, .v and .spef"
