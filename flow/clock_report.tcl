# Clock arrival report

# Midway between the early and the late arrival of the rising clock edge at a register's clock pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_report: no rising clock edge reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Registers that capture from an input or launch to an output, by name
proc port_registers {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^scan_(en|mode)$}]
  set names {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return [dict keys $names]
}

# Print, for each corner, the mean clock arrival at the registers, their spread, and the port
# register furthest from the mean. Macros and clock gates are no registers here.
proc report_clock_arrivals {stage} {
  set registers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::macro_master || [string match ICG* $master]} continue
    dict set registers [get_full_name $cell] $pin
  }
  set port_registers [port_registers]
  foreach scene {slow fast} {
    set arrivals [dict map {name pin} $registers {clock_arrival $pin $scene}]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set furthest 0.0
    set furthest_name ""
    foreach name $port_registers {
      if {![dict exists $arrivals $name]} continue
      set offset [expr {abs([dict get $arrivals $name] - $mean)}]
      if {$offset > $furthest} {
        set furthest $offset
        set furthest_name $name
      }
    }
    puts [format "%s: %s corner, clock arrival at %d registers %.1f ps mean, %.1f to %.1f ps" $stage $scene \
      [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts [format "%s: %s corner, port registers at most %.1f ps from the mean (%s)" $stage $scene $furthest $furthest_name]
  }
}
