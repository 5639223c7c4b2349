# Hold estimate at the fast corner

set level $::env(LEVEL)
set stage $::env(STAGE)
set build build/$level
source flow/platform.tcl

# Placed design, ideal clocks, wires from the placement
read_db $build/$stage.odb
read_sdc constraints/$level.func.sdc
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# Report
set report $build/$stage.hold_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $report
puts [format "hold_check: %s at %s, hold WNS %.1f ps, TNS %.1f ps, %d ends failing" $stage $corner \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
puts "hold_check: wrote $report"
