# Top placement

source flow/top/settings.tcl
source flow/top/read.tcl
source flow/top/stage_procs.tcl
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

# Cells of a bus stage: its flops and clock gates, the gates that feed only them, such as the
# reset gating in front of each flop, and the gates between them and the ports, such as the
# inverters in front of the outputs. Left free, the placer pulls such gates away along the bus,
# and the bus then runs wherever they land.
proc stage_cells {patterns} {
  set block [ord::get_db_block]
  set members {}
  foreach cell [get_cells $patterns] {
    dict set members [[$block findInst [get_full_name $cell]] getName] 1
  }
  foreach name [dict keys $members] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} continue
        set gates [list [$driver getInst]]
      } elseif {[$iterm isOutputSignal]} {
        set gates [lmap load [$net getITerms] {$load getInst}]
      } else {
        continue
      }
      foreach gate $gates {
        set master [$gate getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $members [$gate getName]]} continue
        if {[only_between $gate $members]} {
          dict set members [$gate getName] 1
        }
      }
    }
  }
  return [dict keys $members]
}

# Whether every output of a gate reaches only ports and members
proc only_between {gate members} {
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load ne $output && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Fence the bus stages into the edge channels beside their pins
proc fence {name names box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach cell $names {
    $group addInst [$block findInst $cell]
  }
  if {[llength $names] == 0} {
    error "place: no cells for the $name fence"
  }
  puts [format "place: %d cells fenced into %s (%.2f %.2f %.2f %.2f)" [llength $names] $name {*}$box]
}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set west_edge [expr {[[[$block findInst u_slice0] getBBox] xMin] / double($dbu) - [lindex $macro_halo 0]}]
set east_edge [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu) + [lindex $macro_halo 0]}]
fence west_stage [stage_cells $west_stage_cells] [list 0 0 $west_edge $die_height]
fence east_stage [stage_cells $east_stage_cells] [list $east_edge 0 $die_width $die_height]

# Relays along the bus, locked before the cells around them are placed
source flow/top/bus_relays.tcl
route_bus_high

# Global placement, timing driven
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density

# Spare cells
source flow/top/spares.tcl
source flow/spares.tcl

# Chains by location, then placement again around the new links
source flow/top/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Relays in the edge channels for nets that pass the roll-up
source flow/top/relays.tcl

# Put each partition's reset register just outside the partition, at its reset pin, so that
# every reset path is short and drives one partition. The register's cell has only an inverted
# output, so an inverter goes with it. Detailed placement makes the sites legal.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set reset_pin [$inst findITerm rst_n]
  set net [$reset_pin getNet]
  set cells {}
  while {1} {
    set driver [$net getFirstOutput]
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$driver eq "NULL" || $loads != 1} {
      error "place: the reset path of $name is not a chain of single cells"
    }
    set cell [$driver getInst]
    lappend cells $cell
    if {[[$cell getMaster] isSequential]} break
    if {[llength $cells] > 2 || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      error "place: $name/rst_n is not driven by a register"
    }
    set net [[$cell findITerm A] getNet]
  }
  lassign [$reset_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set outside [expr {round(([lindex $macro_halo 0] + 0.6) * $dbu)}]
  set distances [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
    [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
  set edge [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    switch $edge {
      0 { set x [expr {[$box xMin] - $outside - $width}]; set y $pin_y }
      1 { set x [expr {[$box xMax] + $outside}]; set y $pin_y }
      2 { set x $pin_x; set y [expr {[$box yMin] - $outside - $height}] }
      3 { set x $pin_x; set y [expr {[$box yMax] + $outside}] }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts [format "place: %s beside %s/rst_n at (%.2f, %.2f)" [join [lmap cell $cells {$cell getName}] ", "] \
    $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# No row on the north and south edges from here on
source flow/top/edge_rows.tcl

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

# Free the relays around the roll-up for setup repair. Any relay that it takes out comes back
# below.
free_roll_up_relays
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
