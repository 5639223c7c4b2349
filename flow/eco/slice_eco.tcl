# Level slice ECO on the routed database

set level $::env(LEVEL)
set base build/$level
set out $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH)
source flow/corners.tcl
source flow/$level/settings.tcl

# Routed base design, timed on its own extraction as the finish stage reads it
read_db $base/6_final.odb
set ::clock_tree_built 1
read_spef $base/6_final.spef
read_sdc constraints/$level.func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {label} {
  set slacks {}
  foreach scene {slow fast} {
    set figures [list [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    puts [format "eco: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $scene {*}$figures]
    dict set slacks $scene $figures
  }
  return $slacks
}
set slack_before [report_slack "base, extracted"]

# Slack of the registers whose next state the patch changes, for a trial of the patch
proc endpoint_slacks {names} {
  set slacks {}
  foreach name $names {
    set pin [sta::find_pin "[string map {[ \\[ ] \\]} $name]/D"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no D pin on $name"
    }
    set figures {}
    foreach {scene delay} {slow max fast min} {
      set paths [find_timing_paths -to $pin -path_delay $delay -scene $scene]
      lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
    }
    dict set slacks $name $figures
  }
  return $slacks
}
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
if {$trial} {
  set reached {}
  set read_nets {}
  foreach line [split [string trim [read [set patch [open $patch_file]]]] \n] {
    if {[lindex $line 0] eq "reconnect"} { lappend reached [lindex $line 1] }
    if {[lindex $line 0] eq "connect" && [lindex $line 3] eq "net" && [lindex $line 2] ni {Y QN}} {
      dict set read_nets [lindex $line 4] 1
    }
  }
  close $patch
  set reached_before [endpoint_slacks $reached]

  # Worst slack through each base net that the patch's logic reads
  set read_before {}
  foreach name [dict keys $read_nets] {
    set paths [find_timing_paths -through [get_nets [string map {[ \\[ ] \\]} $name]] -path_delay max -scene slow]
    dict set read_before $name [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
  }
}

# Note the cells and the pins of every net
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [list $cells $pins]
}
lassign [snapshot] start_cells start_pins
set start_count [dict size $start_cells]
puts "eco: $start_count cells and [dict size $start_pins] signal nets in the base layout"

# Keep M5 off the macros' pin edges again while nets are routed, as the global route stage does:
# a net into a macro pin that was routed with M5 free there broke the end-of-line spacing on M4.
set m5 [[$db getTech] findLayer M5]
set pin_edge_depth [expr {round(0.1 * $dbu)}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set boxes [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    $iterm getBBox
  }]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$x1 == [[$inst getBBox] xMin]} {
    set x2 [expr {$x1 + $pin_edge_depth}]
  } else {
    set x1 [expr {$x2 - $pin_edge_depth}]
  }
  lappend pin_edges [odb::dbObstruction_create $block $m5 $x1 $y1 $x2 $y2]
}

# Fill out, and routes kept up to date from here on
remove_fillers
global_route -start_incremental

# Names as the netlist writes them, without the escapes of the database, which puts a backslash
# before each bracket of an instance name
proc plain {name} {
  return [string map {\\ {}} $name]
}
set cells_by_name {}
foreach inst [$block getInsts] {
  dict set cells_by_name [plain [$inst getName]] $inst
}
set nets_by_name {}
foreach net [$block getNets] {
  dict set nets_by_name [plain [$net getName]] $net
}

set new_nets {}
proc patch_net {kind name} {
  global block nets_by_name new_nets
  if {$kind eq "new" && ![dict exists $new_nets $name]} {
    if {[dict exists $nets_by_name $name]} {
      error "eco: the layout already has a net named $name"
    }
    dict set new_nets $name 1
    dict set nets_by_name $name [odb::dbNet_create $block $name]
  } elseif {$kind eq "net" && ![dict exists $nets_by_name $name]} {
    error "eco: the patch names net $name, which the layout lacks"
  }
  return [dict get $nets_by_name $name]
}

proc patch_cell {name master_name} {
  global db block cells_by_name
  if {[dict exists $cells_by_name $name]} {
    error "eco: the layout already has a cell named $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set cells_by_name $name $inst
  return $inst
}

# Apply the patch
set new_cells {}
set new_registers {}
set register_clocks {}
set reconnected {}
set old_data_nets {}
set patch [open $patch_file]
while {[gets $patch line] >= 0} {
  set record [lassign $line kind]
  switch $kind {
    cell {
      lassign $record name master
      lappend new_cells [patch_cell $name $master]
    }
    register {
      # DFFHQN and SDFH both give QN = !D, so the functional D takes the cone as it is
      lassign $record name master clock_kind clock_source
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "eco: new register $name is a $master, which has no scan twin here"
      }
      lappend new_registers [patch_cell $name SDFHx${drive}_ASAP7_75t_$flavour]
      dict set register_clocks $name [list $clock_kind $clock_source]
    }
    connect {
      lassign $record name pin net_kind net_name
      [[dict get $cells_by_name $name] findITerm $pin] connect [patch_net $net_kind $net_name]
    }
    reconnect {
      lassign $record name pin net_kind net_name
      set iterm [[dict get $cells_by_name $name] findITerm $pin]
      lappend old_data_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [patch_net $net_kind $net_name]
      lappend reconnected [dict get $cells_by_name $name]
    }
    default {
      error "eco: cannot read the patch line '$line'"
    }
  }
}
close $patch
puts "eco: [llength $new_cells] cells and [llength $new_registers] registers added, [llength $reconnected] registers take a new D"

# Remove the logic left without loads, one level at a time
proc dead_driver {net} {
  if {[llength [$net getBTerms]]} { return {} }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return {} }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {}} { return {} }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER)} [$master getName]]} { return {} }
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {![$iterm isOutputSignal] || $output eq "NULL"} continue
    if {[$output getSigType] eq "CLOCK" || [llength [$output getBTerms]]} { return {} }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { return {} }
    }
  }
  return $driver
}
set removed {}
set removed_nets 0
set queue $old_data_nets
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set driver [dead_driver $net]
  if {$driver eq {}} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isInputSignal]} { lappend inputs [$pin_net getName] } else { lappend outputs $pin_net }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset nets_by_name [plain [$output getName]]
      odb::dbNet_destroy $output
      incr removed_nets
    }
  }
  lappend queue {*}$inputs
}
puts "eco: [llength $removed] cells and $removed_nets nets no longer used, removed"

# Find the spare room beside the minimum select
lassign $spare_size spare_width spare_height
set room {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && abs([$box getDX] - $spare_width * $dbu) < 2 && abs([$box getDY] - $spare_height * $dbu) < 2} {
    set room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$room eq {}} {
  error "eco: no spare room of $spare_width x $spare_height um in the floorplan"
}

# Place each new cell at the mean of its nets' other pins, and pull those near the spare room
# into it
set room_reach 15.0
set new_insts [concat $new_cells $new_registers]
set targets {}
foreach pass {1 2 3 4 5 6 7 8 9 10} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin_x 0.0
      set pin_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $targets $other_inst]} {
          lassign [dict get $targets $other_inst] x y
        } elseif {[$other_inst isPlaced]} {
          lassign [$other getAvgXY] found x y
          if {!$found} continue
        } else {
          continue
        }
        set pin_x [expr {$pin_x + $x}]
        set pin_y [expr {$pin_y + $y}]
        incr pins
      }
      if {$pins} {
        set sum_x [expr {$sum_x + $pin_x / $pins}]
        set sum_y [expr {$sum_y + $pin_y / $pins}]
        incr nets
      }
    }
    if {$nets} {
      dict set targets $inst [list [expr {$sum_x / $nets}] [expr {$sum_y / $nets}]]
    }
  }
}
lassign $room room_left room_bottom room_right room_top
set reach [expr {round($room_reach * $dbu)}]
set in_room 0
foreach inst $new_insts {
  if {![dict exists $targets $inst]} {
    error "eco: [plain [$inst getName]] has no placed neighbour to go by"
  }
  lassign [dict get $targets $inst] x y
  set gap_x [expr {max($room_left - $x, 0, $x - $room_right)}]
  set gap_y [expr {max($room_bottom - $y, 0, $y - $room_top)}]
  if {$gap_x + $gap_y <= $reach} {
    set x [expr {min(max($x, $room_left), $room_right)}]
    set y [expr {min(max($y, $room_bottom), $room_top)}]
    incr in_room
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $new_insts] new cells placed by their nets, $in_room of them in the spare room"

# Legalize the new and resized cells only
proc legalize {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
legalize

# Hang each new register on the nearest leaf net of its clock's tree
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}
proc nearest_sink_net {nets x y} {
  set best {}
  set best_distance inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {!$found} continue
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}
set new_sinks {}
foreach inst $new_registers {
  lassign [dict get $register_clocks [plain [$inst getName]]] clock_kind clock_source
  if {$clock_kind eq "port"} {
    set root [[$block findBTerm $clock_source] getNet]
  } else {
    set root [[[dict get $cells_by_name $clock_source] findITerm GCLK] getNet]
  }
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  lassign [nearest_sink_net [tree_leaves $root] $x $y] leaf distance
  if {$leaf eq {}} {
    error "eco: no leaf net of the tree from $clock_source for [plain [$inst getName]]"
  }
  set driver [[$leaf getFirstOutput] getInst]
  foreach sink [$leaf getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      error "eco: [$leaf getName] from [$driver getName] clocks the macro [[$sink getInst] getName], so it is a memory clock gate's output"
    }
  }
  $clock_pin connect $leaf
  lappend new_sinks [list [plain [$inst getName]] [$leaf getName] [$driver getName] [expr {$distance / double($dbu)}]]
  puts [format "eco: clock sink %s on %s (%s), %.1f um from its nearest sink" [plain [$inst getName]] [$leaf getName] \
    [$driver getName] [expr {$distance / double($dbu)}]]
}

# Splice each new register into its chain ahead of the nearest scan flop, on that flop's scan
# enable net. SDFH shifts QN = !SI, so each spliced register turns its chain's polarity.
set new_names [lmap inst $new_insts {$inst getName}]
proc chain_port {inst} {
  set queue [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set next [$iterm getInst]
      set master [[$next getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $next]
      }
      if {[regexp {^(BUF|HB|INV)} $master] && $depth < 8} {
        lappend queue [list [[$next findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return {}
}
proc chain_of {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    lassign [chain_port $inst] kind next
    if {$kind eq "port"} { return $next }
    if {$kind ne "flop"} { return "none" }
    set inst $next
  }
  return "none"
}
set spliced {}
foreach inst $new_registers {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]] || [$flop getName] in $new_names} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set link [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain [chain_of $inst]
  lappend spliced [list [plain [$inst getName]] [plain [$best getName]] $chain]
  puts "eco: scan flop [plain [$inst getName]] spliced ahead of [plain [$best getName]], chain out on $chain"
}
global_route -end_incremental

# Time the edits on global routes
estimate_parasitics -global_routing
set slack_edited [report_slack "after the edits, global routes"]
set slack_placed $slack_edited

# Stop a trial here: the reached registers' slack on global routes against the base's, and the
# route guides, from which the congestion of the band below the macro row is counted
if {$trial} {
  set reached_names [concat $reached [lmap inst $new_registers {plain [$inst getName]}]]
  set reached_after [endpoint_slacks $reached_names]

  # Buffer the overloaded nets only, every cell held, as spare buffers would take the new loads
  set insts_before [llength [$block getInsts]]
  foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
  global_route -start_incremental
  repair_design
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
  set relief_buffers [expr {[llength [$block getInsts]] - $insts_before}]
  puts "eco: trial relief, $relief_buffers buffers on overloaded nets"
  set slack_relieved [report_slack "trial relieved, global routes"]
  set reached_relieved [endpoint_slacks $reached_names]

  set report [open $out/trial.rpt w]
  puts $report "relief buffers: $relief_buffers"
  puts $report [format "%-52s %9s %9s %9s %9s %9s %9s" "register" "setup" "setup" "setup" "hold" "hold" "hold"]
  puts $report [format "%-52s %9s %9s %9s %9s %9s %9s" "" "base" "trial" "relieved" "base" "trial" "relieved"]
  dict for {name figures} $reached_after {
    set before [expr {[dict exists $reached_before $name] ? [dict get $reached_before $name] : {- -}}]
    set relieved [dict get $reached_relieved $name]
    puts $report [format "%-52s %9s %9.1f %9.1f %9s %9.1f %9.1f" $name [lindex $before 0] [lindex $figures 0] \
      [lindex $relieved 0] [lindex $before 1] [lindex $figures 1] [lindex $relieved 1]]
  }
  close $report
  # Margin for the base: each group of reached registers, and each read net on a path that the
  # trial left under the guard, held to the period less what the trial cost it
  set guard 20.0
  set taps {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 20 \
                  -slack_max $guard] {
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string match eco_* [get_full_name $pin]] && $previous ne {}} {
        set net [plain [get_full_name [get_nets -of_objects $previous]]]
        if {[dict exists $read_before $net]} {
          set slack [get_property $path slack]
          if {![dict exists $taps $net] || $slack < [dict get $taps $net]} { dict set taps $net $slack }
        }
        break
      }
      set previous $pin
    }
  }
  set limits {}
  foreach net [dict keys $taps] {
    dict set limits $net [expr {840 - round([dict get $read_before $net] - [dict get $taps $net] + $guard)}]
  }

  # Keep the limits of the margin that the base was built with, where they are tighter
  if {[file exists flow/$level/margin_taps.sdc]} {
    set previous [open flow/$level/margin_taps.sdc]
    foreach line [split [read $previous] \n] {
      if {[regexp {^set_max_delay ([0-9]+) -through \[get_nets \{(.*)\}\]$} $line -> limit net]} {
        if {![dict exists $limits $net] || $limit < [dict get $limits $net]} { dict set limits $net $limit }
      }
    }
    close $previous
  }
  set margin [open $out/margin_taps.sdc w]
  puts $margin "# Margin on the base nets that the sticky rule reads"
  puts $margin "#   Written by the trial of the metal-only ECO (make metal-trial-hhd_slice), from the paths that"
  puts $margin "#   it left under [format %.0f $guard] ps at the slow corner on global routes. Each net is held to the period less"
  puts $margin "#   its slack in the base, the trial's shortfall and that guard, so that it arrives early enough"
  puts $margin "#   for the rule's spare-cell logic behind it. Sign-off times every path to the full period."
  foreach net [lsort [dict keys $limits]] {
    puts $margin "set_max_delay [dict get $limits $net] -through \[get_nets {$net}\]"
  }
  close $margin
  puts "eco: trial margin for [dict size $taps] read nets under the guard, [dict size $limits] in $out/margin_taps.sdc"

  write_guides $out/trial.guide
  write_db $out/trial.odb
  write_def $out/trial.def
  puts "eco: trial written to $out/trial.rpt, .guide, .odb and .def"
  exit
}

# Repair on the new cells and their neighbours only, if either corner misses. Every other cell
# and every clock net is dont_touch, so that the clock tree stays as it is.
proc worst {slacks} {
  set setup inf
  set hold inf
  dict for {scene figures} $slacks {
    set setup [expr {min($setup, [lindex $figures 0])}]
    set hold [expr {min($hold, [lindex $figures 2])}]
  }
  return [list $setup $hold]
}
proc repair_free_cells {setup_margin hold_margin} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp
}
if {[info exists ::env(ECO_LAYOUT_HOOK)] && $::env(ECO_LAYOUT_HOOK) ne ""} {
  source $::env(ECO_LAYOUT_HOOK)
}
proc repair_new_cells {setup_margin hold_margin} {
  global block new_insts
  set free {}
  foreach inst $new_insts {
    if {[catch {$inst getName}]} continue
    dict set free [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        dict set free [[$other getInst] getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $free [$inst getName]] && ![$master isBlock] && ![string match ICG* [$master getName]]} continue
    lappend held $inst
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
  }
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "eco: repair on [expr {[llength [$block getInsts]] - [llength $held]}] cells, setup to $setup_margin ps, hold to $hold_margin ps"
  repair_free_cells $setup_margin $hold_margin
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 0 }
  }
}
lassign [worst $slack_edited] setup_worst hold_worst
if {$setup_worst < $route_setup_margin || $hold_worst < $route_hold_margin} {
  global_route -start_incremental
  repair_new_cells $route_setup_margin $route_hold_margin
  legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
  set slack_placed [report_slack "after repair, global routes"]
}

# Route again every net whose pins changed or whose cells moved or changed
proc changed_nets {cells pins} {
  global block
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells $inst_name] || [dict get $cells $inst_name] ne \
          [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
        dict set changed $name $net
        break
      }
    }
  }
  return $changed
}
set rerouted [changed_nets $start_cells $start_pins]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $rerouted] nets to route again"

# An ECO's detailed route can stop on a pin that has no access point (DRT-1231), on nets that
# were not touched. The wires of every net on the cells around the new ones then go too, and
# the route runs again.
set route_options [list -output_drc $out/8_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: the route stopped on DRT-1231, so the nets around the new cells lose their wires too"
  set halo [expr {round(2.0 * $dbu)}]
  foreach inst $new_insts {
    if {[catch {$inst getBBox} box]} continue
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $halo || [$other_box xMin] > [$box xMax] + $halo ||
          [$other_box yMax] < [$box yMin] - $halo || [$other_box yMin] > [$box yMax] + $halo} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set rerouted [$net getName] $net
      }
    }
  }
  detailed_route {*}$route_options
}
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations after the route"

# Time the extracted wires, and repair where the estimates missed
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco.routed.spef
read_spef $out/8_eco.routed.spef
read_sdc constraints/$level.func.sdc
set slack_routed [report_slack "routed, extracted"]
lassign [worst $slack_routed] setup_worst hold_worst
if {$setup_worst < 0 || $hold_worst < 0} {
  lassign [snapshot] routed_cells routed_pins
  global_route -start_incremental
  repair_new_cells $route_setup_margin $route_hold_margin
  legalize
  global_route -end_incremental
  dict for {name net} [changed_nets $routed_cells $routed_pins] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted $name $net
  }
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
  puts "eco: $violations router violations after the second route"
}

# Drop the pin edge blockages and check antennas
foreach obstruction $pin_edges {
  odb::dbObstruction_destroy $obstruction
}
set antennas [check_antennas -report_file $out/8_eco.antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill, supply pins and the router's checks
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "eco: $net does not reach every cell"
  }
}
drt::check_drc -output_file $out/8_eco.check.rpt
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
set faults [wiring_faults]
puts "eco: $markers router check markers, $faults wiring faults"

# Count the changes against the base layout
set added {}
set resized {}
set moved {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added [list $name $master]
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] start_master x y orient
  if {$start_master ne $master} { lappend resized [list $name $start_master $master] }
  if {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} { lappend moved $name }
}
set removed_count [expr {$start_count - $kept}]
set moved_share [expr {100.0 * [llength $moved] / $start_count}]
puts [format "eco: %d cells added, %d removed, %d resized, %d moved (%.2f%% of %d), %d nets routed again" \
  [llength $added] $removed_count [llength $resized] [llength $moved] $moved_share $start_count [dict size $rerouted]]

# Write the database, DEF and netlist, then extract and time as the finish stage does
write_db $out/8_eco.odb
write_def $out/8_eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/8_eco.v
puts "eco: wrote $out/8_eco.odb, .def and .v"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco.spef
read_spef $out/8_eco.spef
read_sdc constraints/$level.func.sdc
set slack_final [report_slack "final, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $out/8_eco.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $out/8_eco.hold.rpt

# Write the stage's report
set report [open $out/8_eco.eco.rpt w]
puts $report "ECO of $level on $base/6_final.odb"
puts $report ""
puts $report [format "%-34s %10s" "figure" "value"]
foreach {figure value} [list \
    "cells in the base layout" $start_count \
    "cells added" [llength $added] \
    "registers added" [llength $new_registers] \
    "cells removed" $removed_count \
    "cells resized" [llength $resized] \
    "cells moved" [llength $moved] \
    "cells moved, percent" [format %.2f $moved_share] \
    "nets routed again" [dict size $rerouted] \
    "router violations" $violations \
    "router check markers" $markers \
    "wiring faults" $faults] {
  puts $report [format "%-34s %10s" $figure $value]
}
puts $report ""
puts $report [format "%-26s %8s %8s %8s %8s" "timing, ps" "setup" "setup" "hold" "hold"]
puts $report [format "%-26s %8s %8s %8s %8s" "" "slow" "fast" "slow" "fast"]
foreach {label slacks} [list "base, extracted" $slack_before "edited, global routes" $slack_edited \
                          "repaired, global routes" $slack_placed "routed, extracted" $slack_routed \
                          "final, extracted" $slack_final] {
  puts $report [format "%-26s %8.1f %8.1f %8.1f %8.1f" $label [lindex [dict get $slacks slow] 0] \
    [lindex [dict get $slacks fast] 0] [lindex [dict get $slacks slow] 2] [lindex [dict get $slacks fast] 2]]
}
puts $report ""
puts $report "new clock sinks: register, leaf net, its driver, distance to the nearest sink (um)"
foreach sink $new_sinks { puts $report "  [join $sink {  }]" }
puts $report ""
puts $report "scan: register, the flop it is spliced ahead of, the chain's output"
foreach entry $spliced { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "added cells"
foreach entry $added { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "removed cells"
foreach entry $removed { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "resized cells: name, from, to"
foreach entry $resized { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "moved cells"
foreach name $moved { puts $report "  $name" }
close $report
puts "eco: wrote $out/8_eco.spef and $out/8_eco.eco.rpt"

# Fail on the stage's limits: at most 3% of the base cells move
set eco_moved_limit 3.0
if {$moved_share > $eco_moved_limit} {
  error [format "eco: %.2f%% of the cells moved, over the limit of %.1f%%" $moved_share $eco_moved_limit]
}
if {$violations > 0 || $markers > 0 || ($faults ne "not counted" && $faults > 0)} {
  error "eco: $violations router violations, $markers check markers, $faults wiring faults"
}
