# Clock trim of the top's early port registers, on routed and extracted wires
#
# The tree stage balances the top's port registers on placement estimates at the slow corner.
# Routed and extracted, some short leaves come out far earlier than that estimate: in run r12
# six registers on two leaves of three sinks each (u_regbus.cfg_wdata_q[5], u_key's window end
# and epoch, two slice reset registers, a report entry bit) sat 24 ps before the top's mean at
# FF and 23 ps at SS, which took the port clock spread over all levels to 41.4 ps against the
# 40 ps budget; and an east bus lane, 34 ps early at SS, left a bus output 0.1 ps short of hold
# in flat timing at FF, whose budget counts from the mean over the whole chip.
#
# Here each register whose late clock arrival lies more than the lead below the mean of the
# top's port registers at either corner, and more than half the lead below it at both, gets
# delay cells: in front of the highest clock buffer or gate whose port registers are all early,
# else at its own clock pin. Each step inserts one cell and tries each delay cell type in its
# place, keeping the one that brings the mean of the registers behind it into the band from half
# the lead below the mean to the lead above it at both corners, nearest the lower end; one cell
# adds 18 to 35 ps at SS here, too much to aim closer. The changed nets are then routed and
# extracted again.
#
# Reads: the design with extracted parasitics; the variables trim_leads, trim_tolerance,
# tree_delay_cells, signal_layers and reports. Sets ::trim_cells to the cells inserted.

set trim_cells {}

# Late rising arrival at each of a list of clock pins, at one corner
proc trim_arrivals {pins scene} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [lindex [clock_pin_arrival $pin $scene] 1]
  }
  return $arrivals
}

proc trim_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Cells of the tree that pass the clock on, and the pin that takes it in
proc trim_tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Sinks below the output of a tree cell, through buffers, inverters and clock gates: register
# clock pins as names, and any pin of a macro or partition as "other"
proc trim_sinks {inst} {
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock]} {
        lappend sinks other
      } elseif {[trim_tree_input $cell] ne "NULL" && [[trim_tree_input $cell] getNet] eq [$output getNet]} {
        lappend sinks {*}[trim_sinks $cell]
      } else {
        lappend sinks "[get_full_name [sta::db_inst_to_sta $cell]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Port registers and their arrivals at both corners
set trim_pins [dict keys [top_port_registers]]
set trim_means {}
set trim_floor {}
set trim_target {}
set trim_upper {}
foreach scene $scenes {
  set lead [dict get $trim_leads $scene]
  set mean [trim_mean [trim_arrivals $trim_pins $scene]]
  dict set trim_means $scene $mean
  dict set trim_floor $scene [expr {$mean - $lead}]
  dict set trim_target $scene [expr {$mean - $lead / 2.0}]
  dict set trim_upper $scene [expr {$mean + $lead}]
  puts [format "trim: %d port registers, %s corner, mean %.1f ps, floor %.1f ps" [llength $trim_pins] $scene \
    $mean [dict get $trim_floor $scene]]
}

# Registers below the floor at either corner, and below the target at both
set trim_arrival {}
foreach scene $scenes {
  foreach pin $trim_pins arrival [trim_arrivals $trim_pins $scene] {
    dict set trim_arrival $pin $scene $arrival
  }
}
proc trim_is_early {pin} {
  global scenes trim_arrival trim_target
  foreach scene $scenes {
    if {[dict get $trim_arrival $pin $scene] >= [dict get $trim_target $scene]} {
      return 0
    }
  }
  return 1
}
set trim_early {}
foreach pin $trim_pins {
  set below 0
  foreach scene $scenes {
    if {[dict get $trim_arrival $pin $scene] < [dict get $trim_floor $scene]} {
      set below 1
    }
  }
  if {$below && [trim_is_early $pin]} {
    lappend trim_early $pin
  }
}
puts "trim: [llength $trim_early] port registers below the floor"

# Insertion point of each: the input of the highest tree cell whose sinks are all top registers
# and whose port registers are all early, else the register's own clock pin
set trim_points {}
foreach pin $trim_early {
  set point $pin
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [trim_tree_input $cell]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set sinks [trim_sinks $cell]
    if {"other" in $sinks} break
    set fits 1
    foreach sink $sinks {
      if {[dict exists $trim_arrival $sink] && ![trim_is_early $sink]} {
        set fits 0
        break
      }
    }
    if {!$fits} break
    set point "[get_full_name [sta::db_inst_to_sta $cell]]/[[$input getMTerm] getName]"
    set net [$input getNet]
  }
  dict lappend trim_points $point $pin
}

# How far the registers' mean lies outside the band from the target to the mean plus the lead,
# the largest over both corners, and then the summed distance from the target
proc trim_error {pins} {
  global scenes trim_target trim_upper
  set outside 0.0
  set distance 0.0
  foreach scene $scenes {
    set mean [trim_mean [trim_arrivals $pins $scene]]
    set low [dict get $trim_target $scene]
    set high [dict get $trim_upper $scene]
    set outside [expr {max($outside, $mean < $low ? $low - $mean : ($mean > $high ? $mean - $high : 0.0))}]
    set distance [expr {$distance + abs($mean - $low)}]
  }
  return [list $outside $distance]
}
proc trim_better {a b} {
  lassign $a outside_a distance_a
  lassign $b outside_b distance_b
  expr {$outside_a < $outside_b - 0.05 || (abs($outside_a - $outside_b) <= 0.05 && $distance_a < $distance_b)}
}
proc trim_below_floor {pins} {
  global scenes trim_floor
  foreach scene $scenes {
    foreach arrival [trim_arrivals $pins $scene] {
      if {$arrival < [dict get $trim_floor $scene]} {
        return 1
      }
    }
  }
  return 0
}

# Nothing to do
if {![dict size $trim_points]} {
  puts "trim: no port register below the floor"
  return
}

# Delay cells, one at a time, each type tried in place, with fill out of the way and the global
# routes kept for the changed nets
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_groups {}
dict for {point pins} $trim_points {
  # Port registers behind the point; other registers behind it move with them
  if {[string match */CLK $point] && $point in $trim_pins} {
    set group [list $point]
  } else {
    set cell [[sta::sta_to_db_pin [get_pins $point]] getInst]
    set group [lmap sink [trim_sinks $cell] {expr {[dict exists $trim_arrival $sink] ? $sink : [continue]}}]
  }
  set stem [regsub -all {[^A-Za-z0-9]+} [regsub {/[^/]+$} $point {}] _]
  puts [format "trim: %s, %d port registers behind it, %s" $point [llength $group] \
    [join [lmap scene $scenes {format "%s mean %.1f ps" $scene [trim_mean [trim_arrivals $group $scene]]}] ", "]]
  for {set step 0} {$step < 4 && [trim_below_floor $group]} {incr step} {
    set before [trim_error $group]
    set iterm [sta::sta_to_db_pin [get_pins $point]]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set name ${stem}_clk_trim$step
    set inserted [insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $point] \
      -buffer_cell [lindex $tree_delay_cells 0] -location $location -buffer_name $name -net_name $name]
    if {$inserted eq ""} {
      error "trim: no delay cell inserted in front of $point"
    }
    # The inserter appends a number to the names that it is given: take the cell that now
    # drives the point
    set net [[sta::sta_to_db_pin [get_pins $point]] getNet]
    set net_name [$net getName]
    set name [[[$net getFirstOutput] getInst] getName]
    set best_cell {}
    set best_error $before
    foreach type $tree_delay_cells {
      replace_cell [get_cells $name] $type
      set error [trim_error $group]
      puts [format "trim: tried %s, %s" $type \
        [join [lmap scene $scenes {format "%s mean %.1f ps" $scene [trim_mean [trim_arrivals $group $scene]]}] ", "]]
      if {[trim_better $error $best_error]} {
        set best_cell $type
        set best_error $error
      }
    }
    if {$best_cell eq {}} {
      remove_buffers [list $name]
      break
    }
    replace_cell [get_cells $name] $best_cell
    [$block findNet $net_name] setSigType CLOCK
    lappend trim_cells $name
    puts [format "trim: %s %s in front of %s, %s" $name $best_cell $point \
      [join [lmap scene $scenes {format "%s mean %.1f ps" $scene [trim_mean [trim_arrivals $group $scene]]}] ", "]]
  }
  dict set trim_groups $point $group
}
puts "trim: [llength $trim_cells] delay cells inserted"

if {![llength $trim_cells]} {
  error "trim: [dict size $trim_points] insertion points and no delay cell that helps"
}

# Legal places, routes of the changed nets, and extracted wires again
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/7_eco_trim_drc.txt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.trim.spef
read_spef $build/7_eco.trim.spef
read_sdc $::env(TOP_SDC)

# Result on extracted wires
foreach scene $scenes {
  puts [format "trim: after routing, %s corner, port registers from %.1f to %.1f ps, mean %.1f ps" $scene \
    [tcl::mathfunc::min {*}[trim_arrivals $trim_pins $scene]] [tcl::mathfunc::max {*}[trim_arrivals $trim_pins $scene]] \
    [trim_mean [trim_arrivals $trim_pins $scene]]]
}
dict for {point group} $trim_groups {
  puts [format "trim: after routing, %s: %s" $point \
    [join [lmap scene $scenes {format "%s from %.1f ps, mean %.1f ps" $scene \
      [tcl::mathfunc::min {*}[trim_arrivals $group $scene]] [trim_mean [trim_arrivals $group $scene]]}] ", "]]
}
