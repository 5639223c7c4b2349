# Worst paths by class of a saved stage

set level $::env(LEVEL)
set stage $::env(STAGE)
if {$level eq "hhd_top"} {
  source flow/top/settings.tcl
  source flow/top/corners.tcl
  set build $::env(TOP_BUILD)
  set sdc $::env(TOP_SDC)
} else {
  source flow/corners.tcl
  set build build/$level
  set sdc constraints/$level.func.sdc
}

# Stage database on the sign-off constraints alone, without the flow's margins
read_db $build/$stage.odb
set ::clock_tree_built 1
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set wires "extracted wires"
} else {
  estimate_parasitics -global_routing
  set wires "global routes"
}
read_sdc $sdc

# Classes, on the wires that the stage has
source flow/path_classes.tcl
puts "path_classes: $level at $stage, $wires, period $::env(CLK_PERIOD_PS) ps"
report_path_classes $build/$stage.classes.rpt
