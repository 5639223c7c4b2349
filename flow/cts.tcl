# Clock tree stage

set level $::env(LEVEL)
set build build/$level
source flow/corners.tcl
source flow/clock_report.tcl
source flow/$level/settings.tcl

# Placed design at both corners
read_db $build/2_place.odb
read_sdc constraints/$level.func.sdc
source flow/margin.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the memory clock gates off the clock, so that the tree builder gives their macros no tree
# of their own. They join the register tree once it stands, each macro's gates on a buffer.
set macro_clock_pins {}
set gate_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    dict lappend macro_clock_pins [$inst getName] $iterm
    dict lappend gate_clock_pins [$inst getName] $gate_clock
  }
}
puts "cts: [llength [concat {*}[dict values $gate_clock_pins]]] memory clock gates set aside"

# Register tree
puts "cts: building the tree, skew at most $tree_max_skew ps"
clock_tree_synthesis -max_skew $tree_max_skew -buf_list $tree_buffers
report_cts -out_file $build/3_cts.tree.rpt

# Nets of the free tree, from the port through the tree's buffers, with the level of each, and
# the leaf nets among them, which clock registers or clock gates
set root [[$block findBTerm clk] getNet]
set levels [dict create [$root getName] 0]
set leaves {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} {
      dict set leaves [$net getName] 1
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [dict exists $levels [$output getName]]} continue
    dict set levels [$output getName] [expr {[dict get $levels [$net getName]] + 1}]
    lappend queue $output
  }
}
puts "cts: free tree of [dict size $levels] nets, [dict size $leaves] of them leaves"

# Hang each macro's clock gates on the nearest leaf net through a buffer of their own, beside the
# gates. The gates drive the wires up to the macros' clock pins, which ICGx1 did in 206 ps with a
# 484 ps slew at SS, so they take a stronger size. Each gate hung straight on a leaf net loaded
# the trunk and spread the registers' arrival from 16 to 31 ps.
proc nearest_net {nets x y} {
  global block
  set best ""
  set best_distance inf
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {!$found} continue
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  return $best
}
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
dict for {name gate_pins} $gate_clock_pins {
  lassign [[[lindex $gate_pins 0] getInst] getLocation] gate_x gate_y
  set net [nearest_net [dict keys $leaves] $gate_x $gate_y]
  foreach iterm $gate_pins {
    [$iterm getInst] swapMaster $gate_master
    $iterm connect [$block findNet $net]
  }
  set load_pins [lmap iterm $gate_pins {string cat [[$iterm getInst] getName] /CLK}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  dict set gate_clock_pins $name [list [[$block findInst [get_full_name $buffer]] findITerm A]]
}

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement

# Move each macro's buffer up the tree, one level at a time, until the macro's clock pins lead
# the registers' mean by the set time at the slow corner, so that the 50 ps hold of its inputs
# needs few buffers. The root net and the first level stay as they are, so that the trunk keeps
# its load.
proc macro_clock_arrival {name} {
  tcl::mathfunc::max {*}[lmap iterm [dict get $::macro_clock_pins $name] {
    clock_arrival [get_pins [string cat $name / [[$iterm getMTerm] getName]]] slow
  }]
}
set mean [mean_clock_arrival clk slow]
dict for {name gate_pins} $gate_clock_pins {
  while {[macro_clock_arrival $name] > $mean - $macro_clock_lead} {
    set net [[lindex $gate_pins 0] getNet]
    if {[dict get $levels [$net getName]] <= 2} break
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    foreach iterm $gate_pins {
      $iterm disconnect
      $iterm connect $parent
    }
    estimate_parasitics -placement
  }
  set net [[lindex $gate_pins 0] getNet]
  puts [format "cts: %s hangs on %s, level %d, %.1f ps ahead of the mean" $name [$net getName] \
    [dict get $levels [$net getName]] [expr {$mean - [macro_clock_arrival $name]}]]
}

# Give the macro buffers that share a tree net one buffer of their own on it, so that the net
# carries one pin, not the wire along the macro row. The eight buffers on one second-level net
# slowed it to 45 ps at SS and spread the registers below it from those of the other half.
set shared {}
dict for {name gate_pins} $gate_clock_pins {
  dict lappend shared [[[lindex $gate_pins 0] getNet] getName] [lindex $gate_pins 0]
}
dict for {net_name inputs} $shared {
  if {[llength $inputs] < 2} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $inputs {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $inputs] / double($dbu)}] [expr {$sum_y / [llength $inputs] / double($dbu)}]]
  insert_buffer -net $net_name -buffer_cell $macro_clock_trunk_buffer -location $location \
    -load_pins [lmap iterm $inputs {string cat [[$iterm getInst] getName] /A}] \
    -buffer_name clkbuf_macro_trunk -net_name clknet_macro_trunk
  estimate_parasitics -placement
  puts "cts: [llength $inputs] macro buffers on $net_name take a buffer of their own"
}
dict for {name gate_pins} $gate_clock_pins {
  puts [format "cts: %s clock pins %.1f ps ahead of the mean" $name [expr {$mean - [macro_clock_arrival $name]}]]
}

# Resize the tree buffers above the port registers that lie further than the tolerance from the
# mean at the slow corner. The tree builder spends skew on timing and left the roll-up's register
# bus registers 9 to 12 ps late at the end of a deep branch. A late port register raises its
# input's hold at FF, and the hold delay that buys that back costs about 2.5 times as much setup
# at SS. Each step takes the one size of one buffer that brings the furthest port register
# nearest the mean, and all steps are undone if the registers' spread grows.
proc port_register_offset {names} {
  set mean [mean_clock_arrival clk slow]
  set worst 0.0
  set worst_name ""
  foreach name $names {
    set offset [expr {abs([clock_arrival [get_pins $name/CLK] slow] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  list $worst $worst_name
}
proc register_spread {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::macro_master || [string match ICG* $master]} continue
    lappend arrivals [clock_arrival $pin slow]
  }
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
set tree_port_registers {}
foreach name [port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  if {[dict exists $levels [[[$inst findITerm CLK] getNet] getName]]} {
    lappend tree_port_registers $name
  }
}
set spread [register_spread]
lassign [port_register_offset $tree_port_registers] worst worst_name
puts [format "cts: port registers at most %.1f ps from the mean (%s), registers spread %.1f ps" $worst $worst_name $spread]
set resized {}
while {$worst > $port_register_tolerance && [dict size $resized] < 8} {
  set net [[[$block findInst $worst_name] findITerm CLK] getNet]
  set best {}
  set best_worst $worst
  while {[dict get $levels [$net getName]] > 1} {
    set buffer [[$net getFirstOutput] getInst]
    set original [[$buffer getMaster] getName]
    foreach size $tree_buffers {
      if {$size eq $original} continue
      replace_cell [$buffer getName] $size
      estimate_parasitics -placement
      set trial [lindex [port_register_offset $tree_port_registers] 0]
      if {$trial < $best_worst - 0.5} {
        set best [list [$buffer getName] $size]
        set best_worst $trial
      }
    }
    replace_cell [$buffer getName] $original
    set net [[$buffer findITerm A] getNet]
  }
  if {$best eq {}} break
  lassign $best name size
  if {![dict exists $resized $name]} {
    dict set resized $name [[[$block findInst $name] getMaster] getName]
  }
  replace_cell $name $size
  estimate_parasitics -placement
  lassign [port_register_offset $tree_port_registers] worst worst_name
  puts [format "cts: %s to %s, port registers at most %.1f ps from the mean" $name $size $worst]
}
if {[dict size $resized] && [register_spread] > $spread + 1.0} {
  dict for {name original} $resized {
    replace_cell $name $original
  }
  estimate_parasitics -placement
  puts "cts: tree buffer sizes restored, since the registers' spread grew"
}

# Bring the mean clock arrival up to the target that both partitions share at the slow corner,
# so that the top balances its interface registers to one figure. The faster tree gets buffers
# at its root, each kept only if it brings the mean nearer.
# The roll-up's tree alone came out anywhere from 204 to 259 ps as its placement moved, so the
# target sits above both partitions' own trees.
set target_arrival 260.0
set target_tolerance 5.0
set mean [mean_clock_arrival clk slow]
set clock_net [[$block findBTerm clk] getNet]
lassign [lrange [[$block findBTerm clk] getFirstPinLocation] end-1 end] port_x port_y
set core [$block getCoreArea]
set root_location [list [expr {$port_x / double($dbu)}] [expr {([$core yMin] + 0.27 * $dbu) / double($dbu)}]]
# Each step tries every delay cell at the root and keeps the one that brings the mean nearest,
# since one cell's step can overshoot the target by more than the tolerance.
while {$target_arrival - $mean > $target_tolerance} {
  set best_cell {}
  set best_error [expr {abs($target_arrival - $mean)}]
  foreach cell $tree_delay_cells {
    set trial [insert_buffer -net [$clock_net getName] -buffer_cell $cell -location $root_location \
      -buffer_name clkbuf_trial -net_name clknet_trial]
    estimate_parasitics -placement
    set trial_mean [mean_clock_arrival clk slow]
    remove_buffers [list $trial]
    if {abs($target_arrival - $trial_mean) < $best_error} {
      set best_cell $cell
      set best_error [expr {abs($target_arrival - $trial_mean)}]
    }
  }
  estimate_parasitics -placement
  if {$best_cell eq {}} break
  insert_buffer -net [$clock_net getName] -buffer_cell $best_cell -location $root_location \
    -buffer_name clkbuf_target -net_name clknet_target
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  puts [format "cts: %s at the root, mean arrival %.1f ps" $best_cell $mean]
}
if {abs($mean - $target_arrival) > 2 * $target_tolerance} {
  error [format "cts: mean clock arrival %.1f ps misses the target of %.1f ps" $mean $target_arrival]
}
detailed_placement
puts [format "cts: tree built, setup WNS %.1f ps, hold WNS %.1f ps (slow) %.1f ps (fast)" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]

source flow/spare_clocks.tcl

# Setup, then hold at both corners
puts "cts: setup repair"
repair_design
repair_timing -setup -setup_margin $setup_repair_margin

# Read the budgets again, since repair moves the mean arrival a little
read_sdc constraints/$level.func.sdc
puts "cts: hold repair, margin $hold_repair_margin ps"
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement

# Insertion and skew, and slack at both corners
report_clock_arrivals cts
foreach scene {slow fast} {
  puts [format "cts: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# Save
write_db $build/3_cts.odb
write_def $build/3_cts.def
report_design_area
report_cell_usage -verbose > $build/3_cts.cells.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/3_cts.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/3_cts.hold.rpt
puts "cts: wrote $build/3_cts.odb"
