# Top stage procedures of laypnr

# Bus nets on their own layer range
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
  puts "timing: [llength $nets] bus nets on $layers"
}

# Repair on extracted wires, which laypnr repeats, extracting and routing the changes each round
proc repair_on_extracted_wires {setup_margin hold_margin bottom_layer top_layer} {
  global platform
  repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Loops, dangling wires and other wiring faults
proc wiring_faults {} {
  return [check_wiring]
}
