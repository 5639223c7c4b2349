# Top stage procedures

set scenes {slow fast}
set view_names {slow SLOW fast FAST}

# Latest clock tree delay inside a partition at the sharpest clock edge, from its view
proc view_insertion {partition scene} {
  global view_names
  set lib $::env([string toupper $partition]_LIB_[dict get $view_names $scene])
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first "timing_type : max_clock_tree_path" $text]
  if {$at < 0 || ![regexp -start $at {values\(\s*"([0-9.eE+-]+)} $text -> delay]} {
    error "timing: $lib gives no max_clock_tree_path"
  }
  return $delay
}

# Insertion delay that the top balances to, from each partition's view
proc report_partition_insertion {} {
  global scenes partitions
  foreach scene $scenes {
    foreach partition $partitions {
      puts [format "timing: %s view at %s, clock tree inside %.1f ps" $partition $scene [view_insertion $partition $scene]]
    }
  }
}

# Clock pins of the top's port registers, those at the chip's data ports and those facing a
# partition, as the keys of a dictionary
proc top_port_registers {} {
  set block [ord::get_db_block]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set port [regsub {\[.*} [[$iterm getMTerm] getName] {}]
      if {[$iterm getNet] eq "NULL" || $port in {clk scan_en scan_mode scan_in scan_out slice_id VDD VSS}} continue
      lappend partition_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set chip_ports [get_ports [lsearch -all -inline -not -regexp \
    [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_name $port}] {^(scan_|ring_|rst_n)}]]
  set port_registers {}
  foreach pin [concat [get_fanin -to $partition_pins -startpoints_only] [get_fanout -from $partition_pins -endpoints_only] \
      [get_fanout -from $chip_ports -endpoints_only] [get_fanin -to $chip_ports -startpoints_only]] {
    if {[get_property $pin is_port] || [regexp {^u_(slice[0-3]|rollup)/} [get_full_name $pin]]} continue
    set cell [get_property $pin instance]
    if {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
      dict set port_registers [get_full_name $cell]/CLK 1
    }
  }
  return $port_registers
}

# Early and late arrival of the rising clock edge at a pin
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "timing: no clock arrival at $pin"
  }
  list $early $late
}

# Clock arrival at the top's registers, from the earliest to the latest, and the late arrival at
# each partition's clock pin and registers, per corner
proc report_tree_latency {} {
  global scenes
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins [get_full_name $pin]
    }
  }
  foreach scene $scenes {
    set arrivals [lsort -real [lmap pin $pins {
      lassign [clock_pin_arrival $pin $scene] early late
      expr {($early + $late) / 2}
    }]]
    puts [format "timing: %s corner, clock midway between early and late at the top's %d registers from %.1f to %.1f ps, mean %.1f ps" \
      $scene \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean_clock_arrival clk $scene]]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      lassign [clock_pin_arrival "[$inst getName]/clk" $scene] early late
      set inside [view_insertion [$master getName] $scene]
      puts [format "timing: %s corner, %s clock pin %.1f ps, registers inside %.1f ps" $scene [$inst getName] \
        $late [expr {$late + $inside}]]
    }
  }
  report_clock_skew -setup -include_internal_latency -digits 1
  report_clock_skew -hold -include_internal_latency -digits 1
}

# Worst and total slack at both corners
proc report_stage {stage label} {
  global scenes
  foreach scene $scenes {
    puts [format "%s: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Reports of a saved stage
proc report_stage_files {stage} {
  global reports
  report_design_area
  report_cell_usage -verbose > $reports/${stage}_cells.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/${stage}_hold.txt
  with_scan_enables_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  }
}

# Run a script with the scan enables free of case analysis. Held at 0, their nets to every flop
# and partition are neither repaired nor counted, while sign-off limits their slew in every mode.
proc with_scan_enables_free {script} {
  set enables [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $enables
  catch {uplevel 1 $script} result options
  set_case_analysis 0 $enables
  return -options $options $result
}

# Slew and load misses, the scan enables' nets included
proc electrical_misses {} {
  with_scan_enables_free {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  return $misses
}

# Repair slew and load on extracted wires and route the changed nets, while misses remain
proc repair_electrical_on_extracted_wires {margin bottom_layer top_layer} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  for {set round 1} {$round <= 3 && [set misses [electrical_misses]] > 0} {incr round} {
    puts "electrical: $misses slew and load misses, repair round $round to a $margin% margin"
    global_route -start_incremental
    with_scan_enables_free {
      repair_design -slew_margin $margin -cap_margin $margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/5_route_drc.txt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  puts "electrical: [electrical_misses] slew and load misses on extracted wires"
}

# Free the relays around the roll-up for repair, which stops with an error where it would buffer
# in front of a cell under dont_touch. The bus relays are free cells, held by their nets.
proc free_roll_up_relays {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match relay_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    unset_dont_touch [get_cells $names]
  }
}

# Keep the bus off M2, whose resistance is twice that of M4, since the bus has the whole die to
# cross in a cycle. Every net into or out of a bus relay takes the bus layers.
proc route_bus_high {} {
  global bus_layers
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match bus_relay_* [$inst getName]]} continue
    foreach pin {A Y} {
      dict set names [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
  keep_nets_on_layers $bus_layers [get_nets [dict keys $names]]
}

# Layer range of some nets. OpenROAD sets none for single nets, so there they take the signal
# layers; the layout tool's hook gives them the range.
proc keep_nets_on_layers {layers nets} {
  puts "timing: [llength $nets] bus nets kept on the signal layers, not $layers"
}

# Repair setup and hold on extracted wires, then route the changed nets again
proc repair_on_extracted_wires {setup_margin hold_margin bottom_layer top_layer} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  global_route -start_incremental
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/5_route_drc.txt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Wiring faults beyond the router's markers, which only the layout tool's hook counts
proc wiring_faults {} {
  return "not counted"
}

# Layout tool's own versions of the procedures above
if {[info exists ::env(TOP_LAYOUT_HOOK)] && $::env(TOP_LAYOUT_HOOK) ne ""} {
  source $::env(TOP_LAYOUT_HOOK)
}
