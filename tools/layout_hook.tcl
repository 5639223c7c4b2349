# Layout tool settings of the back-end stages

# Let the wire estimates foretell extraction by the platform's rules. With set_wire_rc and
# set_layer_rc alone, placement estimates put the clock 20 to 25 ps late at the slow corner and
# the data wires long, so repair before routing bought setup it did not need and left hold short.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Loops, dangling wires and other wiring faults
proc wiring_faults {} {
  return [check_wiring]
}
