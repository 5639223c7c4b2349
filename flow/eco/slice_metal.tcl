# Level slice metal-only ECO on the routed database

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
file mkdir $out

proc report_slack {label} {
  set slacks {}
  foreach scene {slow fast} {
    set figures [list [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    puts [format "metal: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $scene {*}$figures]
    dict set slacks $scene $figures
  }
  return $slacks
}
set slack_before [report_slack "base, extracted"]

# Note every cell with its master and place, fill and taps too, and the pins of every net
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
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
puts "metal: [dict size $start_cells] cells and [dict size $start_pins] signal nets in the base layout"

# Names as the netlist writes them
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc cell_class {master} {
  regsub {x[0-9]*p?[0-9]*f?_ASAP7_75t_(R|L|SL)$} $master {} class
  return $class
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index the pool: a spare is free while its output drives nothing
set free_spares {}
set tie_cells {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    lappend tie_cells $inst
    continue
  }
  incr spare_count
  if {[string match SDFH* $master]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    set used [expr {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]}]
  } else {
    set used [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
  }
  if {!$used} {
    dict lappend free_spares [cell_class $master] $inst
  }
}
# Free the tie nets for the edits; they are held again before the database is written
set tie_nets {}
foreach tie $tie_cells {
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
if {$spare_count == 0 || [llength $tie_cells] == 0} {
  error "metal: the base layout holds no spare cells"
}
puts "metal: $spare_count spare cells, [llength $tie_cells] tie cells"
dict for {class insts} $free_spares {
  puts [format "metal: free spares %-8s %4d" $class [llength $insts]]
}
set free_before $free_spares

# Take the free spare of a class nearest to a place, and keep its tie net for the inputs
proc take_spare {class x y {master *}} {
  global free_spares
  if {![dict exists $free_spares $class] || [llength [dict get $free_spares $class]] == 0} {
    error "metal: no free spare of class $class is left"
  }
  set matching [lmap inst [dict get $free_spares $class] {
    if {![string match $master [[$inst getMaster] getName]]} continue
    set inst
  }]
  set best -1
  set best_distance inf
  set index 0
  foreach inst [dict get $free_spares $class] {
    if {[llength $matching] && $inst ni $matching} {
      incr index
      continue
    }
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set list [dict get $free_spares $class]
  set inst [lindex $list $best]
  dict set free_spares $class [lreplace $list $best $best]
  return $inst
}
proc nearest_tie_net {x y} {
  global tie_cells
  set best {}
  set best_distance inf
  foreach tie $tie_cells {
    lassign [inst_center $tie] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$distance < $best_distance} {
      set best [[$tie findITerm L] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# Keep M5 off the macros' pin edges while nets are routed, as the base's global route stage does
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
global_route -start_incremental

set cells_by_name {}
foreach inst [$block getInsts] {
  dict set cells_by_name [plain [$inst getName]] $inst
}
set nets_by_name {}
foreach net [$block getNets] {
  dict set nets_by_name [plain [$net getName]] $net
}

# Read the patch
set gates {}
set registers {}
set connects {}
set reconnects {}
set patch [open $patch_file]
while {[gets $patch line] >= 0} {
  set record [lassign $line kind]
  switch $kind {
    cell { dict set gates [lindex $record 0] [lindex $record 1] }
    register { dict set registers [lindex $record 0] [lindex $record 1] }
    connect { lappend connects $record }
    reconnect { lappend reconnects $record }
    default { error "metal: cannot read the patch line '$line'" }
  }
}
close $patch
puts "metal: the patch adds [dict size $gates] gates and [dict size $registers] registers, [llength $reconnects] registers take a new D"

# Worst slack through each base net that the patch reads, before the edits
set read_before {}
foreach record $connects {
  lassign $record name pin kind net_name
  if {$kind ne "net" || $pin in {Y QN} || [dict exists $read_before $net_name]} continue
  set paths [find_timing_paths -through [get_nets [string map {[ \\[ ] \\]} $net_name]] -path_delay max -scene slow]
  dict set read_before $net_name [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
}

# Place each new gate and register, by the mean of its nets' other pins, in passes so that new
# cells pull on each other
set net_members {}
foreach record $connects {
  lassign $record name pin kind net_name
  dict lappend net_members $net_name $name
}
set targets {}
foreach pass {1 2 3 4 5 6 7 8} {
  foreach name [concat [dict keys $registers] [dict keys $gates]] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach record $connects {
      lassign $record member pin kind net_name
      if {$member ne $name} continue
      set pin_x 0.0
      set pin_y 0.0
      set pins 0
      if {$kind eq "net"} {
        foreach iterm [[dict get $nets_by_name $net_name] getITerms] {
          lassign [$iterm getAvgXY] found x y
          if {!$found} continue
          set pin_x [expr {$pin_x + $x}]
          set pin_y [expr {$pin_y + $y}]
          incr pins
        }
      }
      foreach other [dict get $net_members $net_name] {
        if {$other eq $name || ![dict exists $targets $other]} continue
        lassign [dict get $targets $other] x y
        set pin_x [expr {$pin_x + $x}]
        set pin_y [expr {$pin_y + $y}]
        incr pins
      }
      if {$pins} {
        set sum_x [expr {$sum_x + $pin_x / $pins}]
        set sum_y [expr {$sum_y + $pin_y / $pins}]
        incr count
      }
    }
    if {$count} {
      dict set targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Give each register, then each gate, the nearest free spare of its class
set spare_of {}
foreach name [dict keys $registers] {
  if {![dict exists $targets $name]} { error "metal: register $name has no place to go by" }
  dict set spare_of $name [take_spare SDFH {*}[dict get $targets $name]]
}
foreach name [dict keys $gates] {
  if {![dict exists $targets $name]} { error "metal: gate $name has no place to go by" }
  dict set spare_of $name [take_spare [cell_class [dict get $gates $name]] {*}[dict get $targets $name]]
}

# Shorten the wires: move a new cell to a free spare of its class, or swap it with another new
# cell of its class, where that brings it nearer its nets' other pins
set nets_of {}
foreach record $connects {
  lassign $record name pin kind net_name
  dict lappend nets_of $name $net_name
}
set fixed_pins {}
foreach net_name [dict keys $net_members] {
  set sum_x 0
  set sum_y 0
  set count 0
  if {[dict exists $nets_by_name $net_name]} {
    foreach iterm [[dict get $nets_by_name $net_name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  dict set fixed_pins $net_name [list $sum_x $sum_y $count]
}
set centres {}
foreach inst [concat {*}[dict values $free_spares] [dict values $spare_of]] {
  dict set centres $inst [inst_center $inst]
}
proc wire_cost {name x y} {
  global nets_of net_members fixed_pins spare_of centres
  set cost 0
  foreach net_name [dict get $nets_of $name] {
    lassign [dict get $fixed_pins $net_name] sum_x sum_y count
    foreach other [dict get $net_members $net_name] {
      if {$other eq $name} continue
      lassign [dict get $centres [dict get $spare_of $other]] other_x other_y
      incr sum_x $other_x
      incr sum_y $other_y
      incr count
    }
    if {$count} {
      set cost [expr {$cost + abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    }
  }
  return $cost
}
set by_class {}
dict for {name spare} $spare_of {
  dict lappend by_class [cell_class [[$spare getMaster] getName]] $name
}
foreach pass {1 2 3 4 5 6 7 8 9 10} {
  set moves 0
  foreach name [dict keys $spare_of] {
    set spare [dict get $spare_of $name]
    set class [cell_class [[$spare getMaster] getName]]
    lassign [dict get $centres $spare] here_x here_y
    set here [wire_cost $name $here_x $here_y]
    set best_gain 0
    set best {}
    foreach free [dict get $free_spares $class] {
      lassign [dict get $centres $free] x y
      set gain [expr {$here - [wire_cost $name $x $y]}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list free $free]
      }
    }
    foreach other [dict get $by_class $class] {
      if {$other eq $name} continue
      set other_spare [dict get $spare_of $other]
      lassign [dict get $centres $other_spare] x y
      set gain [expr {$here + [wire_cost $other $x $y] - [wire_cost $name $x $y] - [wire_cost $other $here_x $here_y]}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list swap $other]
      }
    }
    if {$best eq {}} continue
    lassign $best kind target
    if {$kind eq "free"} {
      set list [dict get $free_spares $class]
      set index [lsearch -exact $list $target]
      dict set free_spares $class [lreplace $list $index $index $spare]
      dict set spare_of $name $target
    } else {
      dict set spare_of $name [dict get $spare_of $target]
      dict set spare_of $target $spare
    }
    incr moves
  }
  puts "metal: placement pass $pass, $moves new cells moved to nearer spares"
  if {$moves == 0} break
}
if {[llength [lsort -unique [dict values $spare_of]]] != [dict size $spare_of]} {
  error "metal: a spare stands for two cells"
}
set used_spares {}
dict for {name spare} $spare_of {
  $spare setDoNotTouch 0
  lappend used_spares [list $name [expr {[dict exists $gates $name] ? [dict get $gates $name] : [dict get $registers $name]}] $spare]
}
puts "metal: [llength $used_spares] spares taken"

# The spare flops that stand for the patch's registers, for proofs that pair registers by name
set names [open $out/8_metal.registers.txt w]
foreach name [dict keys $registers] {
  puts $names "[plain [[dict get $spare_of $name] getName]] $name"
}
close $names

# A register's output keeps its chain net, which the new logic joins
set alias {}
foreach record $connects {
  lassign $record name pin kind net_name
  if {[dict exists $registers $name] && $pin eq "QN"} {
    dict set alias $net_name [[[dict get $spare_of $name] findITerm QN] getNet]
  }
}
proc patch_net {kind name} {
  global block nets_by_name alias
  if {[dict exists $alias $name]} {
    return [dict get $alias $name]
  }
  if {$kind eq "new" && ![dict exists $nets_by_name $name]} {
    dict set nets_by_name $name [odb::dbNet_create $block $name]
  } elseif {$kind eq "net" && ![dict exists $nets_by_name $name]} {
    error "metal: the patch names net $name, which the layout lacks"
  }
  return [dict get $nets_by_name $name]
}

# Wire the spares: each input leaves its tie net for the patch's net
set base_loads {}
foreach record $connects {
  lassign $record name pin kind net_name
  if {[dict exists $registers $name] && $pin eq "QN"} continue
  set iterm [[dict get $spare_of $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: [[dict get $spare_of $name] getName] has no pin $pin" }
  $iterm disconnect
  set net [patch_net $kind $net_name]
  $iterm connect $net
  if {$kind eq "net" && [$iterm isInputSignal]} {
    dict lappend base_loads [$net getName] $iterm
  }
}

# Move each changed register's D, and note the logic that then drives nothing
set old_data_nets {}
foreach record $reconnects {
  lassign $record name pin kind net_name
  set iterm [[dict get $cells_by_name $name] findITerm $pin]
  lappend old_data_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $kind $net_name]
}

# Base logic left without loads keeps its place and master: its inputs go to the nearest tie net
# and its output net goes, so that it joins the pool
proc dead_driver {net} {
  if {[llength [$net getBTerms]]} { return {} }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return {} }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {}} { return {} }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|TIE)} [$master getName]]} { return {} }
  return $driver
}
set retired {}
set queue $old_data_nets
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set driver [dead_driver $net]
  if {$driver eq {}} continue
  lassign [inst_center $driver] x y
  set tie [nearest_tie_net $x $y]
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tie
      lappend queue [$pin_net getName]
    } else {
      $iterm disconnect
      if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        dict unset nets_by_name [plain [$pin_net getName]]
        odb::dbNet_destroy $pin_net
      }
    }
  }
  lappend retired [list [plain [$driver getName]] [[$driver getMaster] getName]]
}
puts "metal: [llength $retired] base cells no longer used, tied and kept as spares"
global_route -end_incremental

# Time the edits on global routes
estimate_parasitics -global_routing
set slack_edited [report_slack "after the edits, global routes"]

# Relief of the nets on failing paths: a base net gives its new loads, a new net with several
# loads gives them all, to the free spare buffer nearest its driver. A relief is kept only where
# the slack on extracted wires improves.
proc relieve {net loads where {class BUF} {master *}} {
  global block new_net_names
  set driver [$net getFirstOutput]
  if {$where eq "loads" || $driver eq "NULL"} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
  } else {
    lassign [$driver getAvgXY] found x y
  }
  set buffer [take_spare $class $x $y $master]
  $buffer setDoNotTouch 0
  set tie [[$buffer findITerm A] getNet]
  set relieved [odb::dbNet_create $block "metal_relief_[$buffer getName]"]
  lappend new_net_names [$relieved getName]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $relieved
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $relieved
  }
  return [list $buffer $tie $relieved]
}
proc undo_relief {net loads buffer tie relieved {class BUF}} {
  global free_spares
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  [$buffer findITerm A] connect $tie
  odb::dbNet_destroy $relieved
  $buffer setDoNotTouch 1
  dict lappend free_spares $class $buffer
}
set new_net_names [dict keys $net_members]
proc relief_candidates {tried} {
  global block base_loads new_net_names route_setup_margin
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $route_setup_margin] {
    foreach point [get_property $path points] {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
      if {$net eq "NULL" || [dict exists $tried [$net getName]] || [$net getSigType] eq "CLOCK"} continue
      set name [$net getName]
      if {[dict exists $base_loads $name]} {
        dict set candidates $name [list [llength [$net getITerms]] $net [dict get $base_loads $name]]
      } elseif {[plain $name] in $new_net_names} {
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {[llength $loads] >= 3} { dict set candidates $name [list [llength $loads] $net $loads] }
      }
    }
  }
  return [lsort -integer -decreasing -index 0 [dict values $candidates]]
}
set relief {}

# Route again every net whose pins changed, on M2 to M6, with fill and every cell in place
proc changed_nets {pins} {
  global block
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}
set rerouted [changed_nets $start_pins]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal: [dict size $rerouted] nets to route again"
detailed_route -output_drc $out/8_metal.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set violations [detailed_route_num_drvs]
puts "metal: $violations router violations after the route"

# Relieve on the extracted wires, one net at a time, each try routed and extracted
proc extracted_slack {} {
  global platform out level
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/8_metal.try.spef
  read_spef $out/8_metal.try.spef
  read_sdc constraints/$level.func.sdc
  return [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
}
proc route_nets {nets} {
  global out
  foreach net $nets {
    if {![catch {$net getWire} wire] && $wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $out/8_metal.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
  return [detailed_route_num_drvs]
}
set slack_routed [report_slack "routed, before relief"]
lassign [extracted_slack] worst total
set routed_tried {}
for {set step 0} {$step < 80 && $worst < $route_setup_margin} {incr step} {
  set candidates [relief_candidates $routed_tried]
  if {[llength $candidates] == 0} break
  lassign [lindex $candidates 0] pins net loads
  dict set routed_tried [$net getName] 1
  foreach where {driver loads} {
    global_route -start_incremental
    lassign [relieve $net $loads $where] buffer tie relieved
    global_route -end_incremental
    set violations [route_nets [list $net $tie $relieved]]
    lassign [extracted_slack] after after_total
    if {$violations == 0 && ($after > $worst + 0.5 || ($after >= $worst - 0.5 && $after_total > $total + 1.0))} {
      if {[dict exists $base_loads [$net getName]]} { dict unset base_loads [$net getName] }
      lappend relief [list [plain [$net getName]] [$buffer getName] [[$buffer getMaster] getName] [llength $loads]]
      puts [format "metal: %s gives %d loads to %s beside its %s, setup WNS %.1f ps, TNS %.1f ps" \
        [plain [$net getName]] [llength $loads] [$buffer getName] $where $after $after_total]
      set worst $after
      set total $after_total
      break
    }
    global_route -start_incremental
    undo_relief $net $loads $buffer $tie $relieved
    global_route -end_incremental
    set violations [route_nets [list $net $tie]]
    lassign [extracted_slack] worst total
  }
}

# Setup: a new gate on a path still short of the margin moves to another free spare of its class,
# the one nearest the middle of its nets' other pins, or the strongest within twice that distance.
# A move is kept only where the slack on extracted wires improves.
proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }]
}
proc pins_middle {gate} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [signal_iterms $gate] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $gate} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc drive_of {master} {
  if {![regexp {x([0-9]*)(p([0-9]+))?f?_ASAP7} $master -> whole - fraction]} { return 0 }
  if {$whole eq ""} { set whole 0 }
  return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}
proc fits_pins {gate spare} {
  foreach iterm [signal_iterms $gate] {
    if {[$iterm getNet] ne "NULL" && [$spare findITerm [[$iterm getMTerm] getName]] eq "NULL"} { return 0 }
  }
  return 1
}
proc swap_gate {gate spare} {
  global free_spares
  $spare setDoNotTouch 0
  $gate setDoNotTouch 0
  set tie {}
  foreach iterm [signal_iterms $spare] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      break
    }
  }
  set nets [list $tie]
  foreach iterm [signal_iterms $gate] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set target [$spare findITerm [[$iterm getMTerm] getName]]
    $target disconnect
    $target connect $net
    $iterm disconnect
    if {[$iterm isInputSignal]} { $iterm connect $tie }
    lappend nets $net
  }
  $gate setDoNotTouch 1
  set class [cell_class [[$gate getMaster] getName]]
  set list [dict get $free_spares $class]
  set index [lsearch -exact $list $spare]
  dict set free_spares $class [lreplace $list $index $index $gate]
  return [lsort -unique $nets]
}
proc swap_choices {gate} {
  global free_spares
  set middle [pins_middle $gate]
  set class [cell_class [[$gate getMaster] getName]]
  if {$middle eq {} || ![dict exists $free_spares $class]} { return {} }
  lassign $middle x y
  set ranked {}
  foreach spare [dict get $free_spares $class] {
    if {![fits_pins $gate $spare]} continue
    lassign [inst_center $spare] spare_x spare_y
    lappend ranked [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] [drive_of [[$spare getMaster] getName]] $spare]
  }
  if {[llength $ranked] == 0} { return {} }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] nearest_distance - nearest
  lassign [inst_center $gate] gate_x gate_y
  set choices {}
  if {$nearest_distance < abs($gate_x - $x) + abs($gate_y - $y)} { lappend choices $nearest }
  set strongest {}
  set strongest_drive [drive_of [[$gate getMaster] getName]]
  foreach entry $ranked {
    lassign $entry distance drive spare
    if {$distance > 2 * $nearest_distance + 5000} break
    if {$drive > $strongest_drive} {
      set strongest $spare
      set strongest_drive $drive
    }
  }
  if {$strongest ne {} && $strongest ni $choices} { lappend choices $strongest }
  return $choices
}
set swaps {}
set swap_tried {}
for {set step 0} {$step < 40 && $worst < $route_setup_margin} {incr step} {
  set gate {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 \
                  -slack_max $route_setup_margin] {
    foreach point [get_property $path points] {
      set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {![string match spare_* [$inst getName]] || [dict exists $swap_tried [$inst getName]]} continue
      if {[[$inst getMaster] isSequential]} continue
      set gate $inst
      break
    }
    if {$gate ne {}} break
  }
  if {$gate eq {}} break
  dict set swap_tried [$gate getName] 1
  foreach spare [swap_choices $gate] {
    global_route -start_incremental
    set nets [swap_gate $gate $spare]
    global_route -end_incremental
    set violations [route_nets $nets]
    lassign [extracted_slack] after after_total
    if {$violations == 0 && ($after > $worst + 0.5 || ($after >= $worst - 0.5 && $after_total > $total + 1.0))} {
      lappend swaps [list [$gate getName] [$spare getName] [[$spare getMaster] getName]]
      set used_spares [lmap entry $used_spares {
        lassign $entry name master used
        list $name $master [expr {$used eq $gate ? $spare : $used}]
      }]
      dict set swap_tried [$spare getName] 1
      puts [format "metal: %s moves to %s (%s), setup WNS %.1f ps, TNS %.1f ps" [$gate getName] \
        [$spare getName] [[$spare getMaster] getName] $after $after_total]
      set worst $after
      set total $after_total
      break
    }
    global_route -start_incremental
    set nets [swap_gate $spare $gate]
    global_route -end_incremental
    set violations [route_nets $nets]
    lassign [extracted_slack] worst total
  }
}

# Slew: the net of the worst pin over its limit gives its new loads, or the far half of a new
# net's loads, to a spare BUFx4 among them
set slew_tried {}
for {set step 0} {$step < 20 && [sta::max_slew_violation_count] > 0} {incr step} {
  report_check_types -max_slew -violators > $out/8_metal.slew.rpt
  set net {}
  foreach line [split [read [set report [open $out/8_metal.slew.rpt]]] \n] {
    if {![string match *VIOLATED* $line]} continue
    set candidate [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $line 0]]]]]
    if {$candidate ne "NULL" && ![dict exists $slew_tried [$candidate getName]]} {
      set net $candidate
      break
    }
  }
  close $report
  if {$net eq {}} break
  dict set slew_tried [$net getName] 1
  if {[dict exists $base_loads [$net getName]]} {
    set loads [dict get $base_loads [$net getName]]
  } else {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set ranked [lsort -real -decreasing -index 0 [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
    }]]
    set loads [lmap entry [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]] {lindex $entry 1}]
  }
  if {[llength $loads] == 0} continue
  set count_before [sta::max_slew_violation_count]
  set setup_before [sta::worst_slack -max -scene slow]
  global_route -start_incremental
  lassign [relieve $net $loads loads BUF BUFx4*] buffer tie relieved
  global_route -end_incremental
  set violations [route_nets [list $net $tie $relieved]]
  lassign [extracted_slack] worst total
  set count_after [sta::max_slew_violation_count]
  if {$violations == 0 && $count_after < $count_before && $worst >= min($setup_before, $route_setup_margin) - 0.5} {
    if {[dict exists $base_loads [$net getName]]} { dict unset base_loads [$net getName] }
    lappend relief [list [plain [$net getName]] [$buffer getName] [[$buffer getMaster] getName] [llength $loads]]
    puts [format "metal: %s gives %d loads to %s for slew, %d pins over their limit, setup WNS %.1f ps" \
      [plain [$net getName]] [llength $loads] [$buffer getName] $count_after $worst]
  } else {
    global_route -start_incremental
    undo_relief $net $loads $buffer $tie $relieved
    global_route -end_incremental
    set violations [route_nets [list $net $tie]]
    lassign [extracted_slack] worst total
  }
}
puts "metal: [sta::max_slew_violation_count] pins over their slew limit"

# Hold at the fast corner: a spare delay cell in front of a register that the patch feeds, kept
# only where hold improves and setup stays at its margin
set hold_tried {}
set hold_cells {}
for {set step 0} {$step < 20} {incr step} {
  set hold_worst [sta::worst_slack -min -scene fast]
  if {$hold_worst >= $route_hold_margin} break
  set candidate {}
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 20 -endpoint_path_count 1 \
                  -slack_max $route_hold_margin] {
    set pin [get_property $path endpoint]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [dict exists $hold_tried [$net getName]] || [plain [$net getName]] ni $new_net_names} continue
    set candidate [list $net [lindex [sta::sta_to_db_pin $pin] 0]]
    break
  }
  if {$candidate eq {}} break
  lassign $candidate net load
  dict set hold_tried [$net getName] 1
  set setup_before [sta::worst_slack -max -scene slow]
  global_route -start_incremental
  lassign [relieve $net [list $load] loads HB1] cell tie delayed
  global_route -end_incremental
  set violations [route_nets [list $net $tie $delayed]]
  lassign [extracted_slack] worst total
  set hold_after [sta::worst_slack -min -scene fast]
  if {$violations == 0 && $hold_after > $hold_worst + 0.5 && $worst >= min($setup_before, $route_setup_margin)} {
    lappend hold_cells [list [plain [$net getName]] [$cell getName] [[$cell getMaster] getName]]
    puts [format "metal: %s takes %s for hold, hold WNS %.1f ps at the fast corner" [plain [$net getName]] \
      [$cell getName] $hold_after]
  } else {
    global_route -start_incremental
    undo_relief $net [list $load] $cell $tie $delayed HB1
    global_route -end_incremental
    set violations [route_nets [list $net $tie]]
    lassign [extracted_slack] worst total
  }
}
file delete $out/8_metal.try.spef
set rerouted [changed_nets $start_pins]
foreach obstruction $pin_edges {
  odb::dbObstruction_destroy $obstruction
}

# Antennas, supplies and the router's checks
set antennas [check_antennas -report_file $out/8_metal.antenna.rpt]
puts "metal: $antennas antenna violations"
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "metal: $net does not reach every cell"
  }
}
drt::check_drc -output_file $out/8_metal.check.rpt
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
set faults [wiring_faults]
puts "metal: $markers router check markers, $faults wiring faults"

# Count the changes against the base layout: none may be added, removed, resized or moved
set added {}
set resized {}
set moved {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    lappend added [list $name $master]
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] start_master x y orient
  if {$start_master ne $master} { lappend resized [list $name $start_master $master] }
  if {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} { lappend moved $name }
}
set removed_count [expr {[dict size $start_cells] - $kept}]
puts [format "metal: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
  [llength $added] $removed_count [llength $resized] [llength $moved] [dict size $rerouted]]

# Write the database, DEF and netlist, then extract and time as the finish stage does
foreach net $tie_nets {
  if {![catch {$net getName}]} { $net setDoNotTouch 1 }
}
write_db $out/8_metal.odb
write_def $out/8_metal.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/8_metal.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_metal.spef
read_spef $out/8_metal.spef
read_sdc constraints/$level.func.sdc
set slack_final [report_slack "final, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $out/8_metal.setup.rpt

# Margin for the next base: each base net that the patch reads, where the paths through it end
# under the guard, held to the period less its slack in the base, what the ECO cost it and the
# guard; the limits that the base was built with stay where they are tighter
set guard 15.0
set limits {}
if {[file exists flow/$level/margin_taps.sdc]} {
  set previous [open flow/$level/margin_taps.sdc]
  foreach line [split [read $previous] \n] {
    if {[regexp {^set_max_delay ([0-9]+) -through \[get_nets \{(.*)\}\]$} $line -> limit net_name]} {
      dict set limits $net_name $limit
    }
  }
  close $previous
}
set short 0
dict for {net_name before} $read_before {
  if {$before eq "inf"} continue
  set paths [find_timing_paths -through [get_nets [string map {[ \\[ ] \\]} $net_name]] -path_delay max -scene slow]
  if {![llength $paths]} continue
  set after [get_property [lindex $paths 0] slack]
  if {$after >= $guard} continue
  incr short
  set limit [expr {840 - round($before - $after + $guard)}]
  if {![dict exists $limits $net_name] || $limit < [dict get $limits $net_name]} { dict set limits $net_name $limit }
}
set margin [open $out/margin_taps.sdc w]
puts $margin "# Margin on the base nets that the sticky rule reads"
puts $margin "#   Written by the metal-only ECO stage (make metal-layout-hhd_slice) from the paths through each"
puts $margin "#   net that it left under [format %.0f $guard] ps at the slow corner on extracted wires, merged with the limits"
puts $margin "#   that the base was built with. Each net is held to the period less its slack in the base, the"
puts $margin "#   ECO's cost and that guard, so that the rule's spare-cell logic and loads fit behind it. Sign-off"
puts $margin "#   times every path to the full period."
foreach net_name [lsort [dict keys $limits]] {
  puts $margin "set_max_delay [dict get $limits $net_name] -through \[get_nets {$net_name}\]"
}
close $margin
puts "metal: $short read nets under the guard, [dict size $limits] limits in $out/margin_taps.sdc"
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $out/8_metal.hold.rpt

# Write the stage's report
set report [open $out/8_metal.eco.rpt w]
puts $report "Metal-only ECO of $level on $base/6_final.odb"
puts $report ""
puts $report [format "%-34s %10s" "figure" "value"]
foreach {figure value} [list \
    "cells in the base layout" [dict size $start_cells] \
    "spare cells in the base" $spare_count \
    "spares used by the patch" [llength $used_spares] \
    "spare buffers used for relief" [llength $relief] \
    "new gates moved to other spares" [llength $swaps] \
    "spare delay cells used for hold" [llength $hold_cells] \
    "base cells retired to the pool" [llength $retired] \
    "cells added" [llength $added] \
    "cells removed" $removed_count \
    "cells resized" [llength $resized] \
    "cells moved" [llength $moved] \
    "nets routed again" [dict size $rerouted] \
    "pins over their slew limit" [sta::max_slew_violation_count] \
    "router violations" $violations \
    "router check markers" $markers \
    "wiring faults" $faults] {
  puts $report [format "%-34s %10s" $figure $value]
}
puts $report ""
puts $report [format "%-28s %8s %8s %8s %8s" "timing, ps" "setup" "setup" "hold" "hold"]
puts $report [format "%-28s %8s %8s %8s %8s" "" "slow" "fast" "slow" "fast"]
foreach {label slacks} [list "base, extracted" $slack_before "edited, global routes" $slack_edited \
                          "routed, estimated" $slack_routed "final, extracted" $slack_final] {
  puts $report [format "%-28s %8.1f %8.1f %8.1f %8.1f" $label [lindex [dict get $slacks slow] 0] \
    [lindex [dict get $slacks fast] 0] [lindex [dict get $slacks slow] 2] [lindex [dict get $slacks fast] 2]]
}
puts $report ""
puts $report "spares used: patch cell, its cell in the synthesized patch, spare, spare's cell, place (um)"
foreach entry $used_spares {
  lassign $entry name master spare
  lassign [$spare getOrigin] x y
  puts $report [format "  %s  %s  %s  %s  (%.3f %.3f)" $name $master [plain [$spare getName]] \
    [[$spare getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report ""
puts $report "relief: net, spare buffer, its cell, loads moved"
foreach entry $relief { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "moves for setup: spare left, spare taken, its cell"
foreach entry $swaps { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "hold: net, spare delay cell, its cell"
foreach entry $hold_cells { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "base cells retired to the pool"
foreach entry $retired { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "free spares: class, before, after"
dict for {class insts} $free_before {
  set after [expr {[dict exists $free_spares $class] ? [llength [dict get $free_spares $class]] : 0}]
  puts $report [format "  %-8s %5d %5d" $class [llength $insts] $after]
}
close $report
puts "metal: wrote $out/8_metal.odb, .def, .v, .spef and .eco.rpt"

# Fail on any cell change or routing fault
if {[llength $added] || $removed_count || [llength $resized] || [llength $moved]} {
  error "metal: cells changed, which a metal-only ECO may not do"
}
if {$violations > 0 || $markers > 0 || ($faults ne "not counted" && $faults > 0)} {
  error "metal: $violations router violations, $markers check markers, $faults wiring faults"
}
