# Hold trim on partition inputs

# Worst slack of the paths from a port, at one corner
proc input_slack {port side scene} {
  set paths [find_timing_paths -path_delay $side -from $port -scenes $scene]
  if {![llength $paths]} {
    return inf
  }
  get_property [lindex $paths 0] slack
}

# Worst hold slack at both corners of the paths from a port and of every path through a cell
proc trim_slack {port cell} {
  set slack [tcl::mathfunc::min [input_slack $port min fast] [input_slack $port min slow]]
  foreach scene {fast slow} {
    set paths [find_timing_paths -path_delay min -through [get_pins $cell/Y] -scenes $scene]
    if {[llength $paths]} {
      set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $slack
}

# Worst setup slack at the slow corner of the paths through a cell
proc cell_setup_slack {cell} {
  set paths [find_timing_paths -path_delay max -through [get_pins $cell/Y] -scenes slow]
  if {![llength $paths]} {
    return inf
  }
  get_property [lindex $paths 0] slack
}

# Worst fast-corner hold slack of the paths from the inputs
proc input_hold_worst {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] \
    {^scan_(en|mode)$}]
  tcl::mathfunc::min {*}[lmap name $inputs {input_slack [get_ports $name] min fast}]
}

# Hold delay cells and hold buffers on the worst fast-corner hold path from a port
proc input_delay_cells {port} {
  set cells {}
  set paths [find_timing_paths -path_delay min -from $port -scenes fast]
  if {![llength $paths]} {
    return {}
  }
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match HB*xp67_ASAP7_75t_* $master]
        || ([string match hold* [get_full_name $cell]] && [string match BUFx2_ASAP7_75t_* $master])} {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

# Hold repair inserts whole delay cells, each 10 to 45 ps at FF and about 2.5 times that at SS.
# An input left far above the hold margin at FF pays for it at SS, where its setup is tightest,
# and one left short of the margin may find no whole cell that fits in its setup slack. Swap each
# delay cell on such a path for the delay cell of another size or threshold that leaves the worst
# hold at both corners, of the port's paths and of every path through the cell, nearest above
# the margin. A trim must not take setup slack from any path through the cell, and a top-up must
# leave it at the setup margin or more.
proc trim_input_hold {hold_margin setup_margin} {
  set candidates {}
  foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
    foreach vt {R L SL} {
      lappend candidates ${size}_ASAP7_75t_$vt
    }
  }
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] \
    {^scan_(en|mode)$}]
  set trimmed 0
  set topped 0
  foreach name $inputs {
    set port [get_ports $name]
    if {[input_slack $port min fast] == "inf"} continue
    foreach cell [input_delay_cells $port] {
      set slack [trim_slack $port $cell]
      if {$slack >= $hold_margin && $slack < $hold_margin + 2} continue
      set original [get_property [get_cells $cell] ref_name]
      set setup [cell_setup_slack $cell]
      set floor [expr {$slack < $hold_margin ? $setup_margin : $setup}]
      set best $original
      set best_slack $slack
      foreach master $candidates {
        if {$master eq $original} continue
        replace_cell $cell $master
        set trial [trim_slack $port $cell]
        if {[cell_setup_slack $cell] < $floor} continue
        if {$best_slack < $hold_margin ? $trial > $best_slack : ($trial >= $hold_margin && $trial < $best_slack)} {
          set best $master
          set best_slack $trial
        }
      }
      replace_cell $cell $best
      if {$best ne $original} {
        incr [expr {$slack < $hold_margin ? "topped" : "trimmed"}]
      }
    }
  }
  puts "input_hold: $trimmed delay cells trimmed and $topped topped up toward $hold_margin ps of hold at FF"
}
