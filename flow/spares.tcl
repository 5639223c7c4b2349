# Spare cells

# Whether sites lie on one run of a row
proc on_rows {row site width} {
  global spare_row_runs
  if {![info exists spare_row_runs($row)]} {
    return 0
  }
  foreach run $spare_row_runs($row) {
    if {$site >= [lindex $run 0] && $site + $width - 1 <= [lindex $run 1]} {
      return 1
    }
  }
  return 0
}

# Whether a cell of a width in sites fits at a row and site
proc spare_fits {row site width} {
  global spare_taken spare_keep_out spare_hot spare_grid_x spare_grid_y spare_x_origin spare_y_origin spare_site_width spare_row_height
  if {![on_rows $row $site $width]} {
    return 0
  }
  for {set index $site} {$index < $site + $width} {incr index} {
    if {[info exists spare_taken($row,$index)]} {
      return 0
    }
  }
  set left [expr {$spare_x_origin + $site * $spare_site_width}]
  set right [expr {$left + $width * $spare_site_width}]
  set bottom [expr {$spare_y_origin + $row * $spare_row_height}]
  set top [expr {$bottom + $spare_row_height}]
  foreach box $spare_keep_out {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
      return 0
    }
  }
  set first_column [expr {max([lsearch -integer -bisect $spare_grid_x $left], 0)}]
  set last_column [expr {max([lsearch -integer -bisect $spare_grid_x [expr {$right - 1}]], 0)}]
  set first_line [expr {max([lsearch -integer -bisect $spare_grid_y $bottom], 0)}]
  set last_line [expr {max([lsearch -integer -bisect $spare_grid_y [expr {$top - 1}]], 0)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set line $first_line} {$line <= $last_line} {incr line} {
      if {[info exists spare_hot($column,$line)]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free place on a row to a point, as {row site}
proc spare_place {x y width} {
  global spare_row_count spare_x_origin spare_y_origin spare_site_width spare_row_height spare_row_runs dbu
  set centre_row [expr {int(floor(double($y - $spare_y_origin) / $spare_row_height))}]
  set centre_site [expr {int(round(double($x - $spare_x_origin) / $spare_site_width - $width / 2.0))}]
  set best {}
  set best_distance 0
  for {set step 0} {$step < 2 * $spare_row_count + 2} {incr step} {
    set row [expr {$centre_row + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
    set row_distance [expr {abs($spare_y_origin + ($row + 0.5) * $spare_row_height - $y)}]
    if {![info exists spare_row_runs($row)] || ($best ne {} && $row_distance >= $best_distance)} continue
    set reach [expr {$best eq {} ? 4000 : min(4000, int(($best_distance - $row_distance) / $spare_site_width) + 1)}]
    for {set offset 0} {$offset <= $reach} {incr offset} {
      set found 0
      foreach site [list [expr {$centre_site + $offset}] [expr {$centre_site - $offset}]] {
        if {[spare_fits $row $site $width]} {
          set distance [expr {$row_distance + $offset * $spare_site_width}]
          if {$best eq {} || $distance < $best_distance} {
            set best [list $row $site]
            set best_distance $distance
          }
          set found 1
          break
        }
      }
      if {$found} break
    }
  }
  if {$best eq {}} {
    error [format "spares: no free place near (%.2f, %.2f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $best
}

# Scan enable of the nearest base scan flop, from the scan_en port through buffers and inverters
proc scan_enable_net {x y} {
  global block dbu
  set best {}
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best [[$inst findITerm SE] getNet]
      set best_distance $distance
    }
  }
  set net $best
  for {set depth 0} {$depth < 16 && $net ne {} && $net ne "NULL"} {incr depth} {
    if {[$block findBTerm scan_en] ne "NULL" && [[$block findBTerm scan_en] getNet] eq $net} {
      return $best
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "spares: the scan flops near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um take no scan enable from scan_en"
}

# Place one cell at the nearest free place and take its sites
proc spare_cell {name type x y} {
  global block spare_taken spare_row_orient spare_x_origin spare_y_origin spare_site_width spare_row_height
  set flavour R
  if {[string match spare_need* $name] && ![string match SDF* $type] && [info exists ::spare_need_flavour]} {
    set flavour $::spare_need_flavour
  }
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no cell ${type}_ASAP7_75t_$flavour"
  }
  set width [expr {[$master getWidth] / $spare_site_width}]
  lassign [spare_place $x $y $width] row site
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $spare_row_orient($row)
  $inst setLocation [expr {$spare_x_origin + $site * $spare_site_width}] [expr {$spare_y_origin + $row * $spare_row_height}]
  $inst setPlacementStatus FIRM
  for {set index $site} {$index < $site + $width} {incr index} {
    set spare_taken($row,$index) 1
  }
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  return $inst
}

# Build a cluster around a point: its tie-low cell first, then the spares on the tie net. Gates
# are dont-touch, so that repair neither removes nor resizes them. Flops are not, because the
# tree builder passes over a dont-touch sink; they hang on the clock port's net before the tree.
# A flop's scan input stays open for the chains, since a pin on the dont-touch tie net cannot
# move again, and its output gets a net for the next flop's scan input.
proc spare_cluster {cluster types x y} {
  global block spare_clock_net spare_counts
  set tie [spare_cell ${cluster}_tie TIELOx1 $x $y]
  set low [odb::dbNet_create $block ${cluster}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set index 0
  foreach type $types {
    set inst [spare_cell ${cluster}_${type}_$index $type $x $y]
    dict incr spare_counts $type
    incr index
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm CLK] connect $spare_clock_net
      [$inst findITerm D] connect $low
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
      lassign [$inst getLocation] inst_x inst_y
      [$inst findITerm SE] connect [scan_enable_net $inst_x $inst_y]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
}

# Deal a list of types into clusters of about the cluster size
proc deal {types clusters} {
  set dealt [lrepeat $clusters {}]
  set index 0
  foreach type $types {
    lset dealt [expr {$index % $clusters}] end+1 $type
    incr index
  }
  return $dealt
}

# Build the pool. The work runs in a proc, so that its names leave the placement script's alone.
proc spare_pool {} {
  global spare_size spare_need spare_relief spare_need_margin spare_need_registers spare_need_reach spare_flop_reach
  global spare_share spare_cluster_size spare_grid_types spare_hot_share spare_layout spare_groups spare_flop_groups
  global macro_halo
  global block dbu spare_taken spare_row_runs spare_row_orient spare_hot spare_keep_out spare_grid_x spare_grid_y
  global spare_x_origin spare_y_origin spare_site_width spare_row_height spare_row_count spare_clock_net spare_counts

  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Rows by height step, each with its site runs
  set rows [$block getRows]
  set spare_site_width [[[lindex $rows 0] getSite] getWidth]
  set spare_row_height [[[lindex $rows 0] getSite] getHeight]
  set spare_x_origin [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
  set spare_y_origin [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  array unset spare_row_runs
  array unset spare_row_orient
  foreach row $rows {
    set box [$row getBBox]

    # Edge rows of the die go before legalisation, so they take no spare
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} continue
    if {([$box xMin] - $spare_x_origin) % $spare_site_width || ([$box yMin] - $spare_y_origin) % $spare_row_height} {
      error "spares: row [$row getName] is off the site grid"
    }
    set index [expr {([$box yMin] - $spare_y_origin) / $spare_row_height}]
    lappend spare_row_runs($index) [list [expr {([$box xMin] - $spare_x_origin) / $spare_site_width}] \
      [expr {([$box xMax] - $spare_x_origin) / $spare_site_width - 1}]]
    set spare_row_orient($index) [$row getOrient]
  }
  set spare_row_count [expr {[tcl::mathfunc::max {*}[array names spare_row_runs]] + 1}]

  # Taken sites of every placed cell, and keep-out boxes
  array unset spare_taken
  set spare_keep_out {}
  set halo [expr {round([tcl::mathfunc::max {*}$macro_halo] * $dbu)}]
  set blocks {}
  set placed_cells 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend blocks $outline
      lappend spare_keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      continue
    }
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr placed_cells
    }
    set first_row [expr {int(floor(double([$box yMin] - $spare_y_origin) / $spare_row_height))}]
    set last_row [expr {int(ceil(double([$box yMax] - $spare_y_origin) / $spare_row_height)) - 1}]
    set first_site [expr {int(floor(double([$box xMin] - $spare_x_origin) / $spare_site_width))}]
    set last_site [expr {int(ceil(double([$box xMax] - $spare_x_origin) / $spare_site_width)) - 1}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set site $first_site} {$site <= $last_site} {incr site} {
        set spare_taken($row,$site) 1
      }
    }
  }

  # Keep the gaps between macros that share a band clear, such as the pin gaps of the way pairs
  foreach first $blocks {
    foreach second $blocks {
      lassign $first left_1 bottom_1 right_1 top_1
      lassign $second left_2 bottom_2 right_2 top_2
      if {$right_1 <= $left_2 && $bottom_1 < $top_2 && $bottom_2 < $top_1} {
        lappend spare_keep_out [list $right_1 [expr {max($bottom_1, $bottom_2) - $halo}] \
          $left_2 [expr {min($top_1, $top_2) + $halo}]]
      }
      if {$top_1 <= $bottom_2 && $left_1 < $right_2 && $left_2 < $right_1} {
        lappend spare_keep_out [list [expr {max($left_1, $left_2) - $halo}] $top_1 \
          [expr {min($right_1, $right_2) + $halo}] $bottom_2]
      }
    }
  }

  # Blockages, but for the spare room, which takes the spares of the change
  set spare_room {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists spare_size] && [$blockage isSoft] &&
        abs([$box getDX] - [lindex $spare_size 0] * $dbu) < 2 && abs([$box getDY] - [lindex $spare_size 1] * $dbu) < 2} {
      set spare_room $outline
      continue
    }
    lappend spare_keep_out $outline
  }

  # Find the hottest global route cells of the base by a trial route, whose guides are cleared
  # again since the placement goes on
  global_route -allow_congestion
  set grid [$block getGCellGrid]
  set spare_grid_x [$grid getGridX]
  set spare_grid_y [$grid getGridY]
  set layers {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
      lappend layers $layer
    }
  }
  set loads {}
  for {set column 0} {$column < [llength $spare_grid_x]} {incr column} {
    set site [expr {int(floor(double([lindex $spare_grid_x $column] + 1 - $spare_x_origin) / $spare_site_width))}]
    for {set line 0} {$line < [llength $spare_grid_y]} {incr line} {
      set row [expr {int(floor(double([lindex $spare_grid_y $line] + 1 - $spare_y_origin) / $spare_row_height))}]
      if {![on_rows $row $site 1]} continue
      set capacity 0
      set usage 0
      foreach layer $layers {
        incr capacity [expr {int([$grid getCapacity $layer $column $line])}]
        incr usage [expr {int([$grid getUsage $layer $column $line])}]
      }
      if {$capacity > 0} {
        lappend loads [list $column $line [expr {double($usage) / $capacity}]]
      }
    }
  }
  foreach net [$block getNets] {
    $net clearGuides
  }
  array unset spare_hot
  set hot_count [expr {int(ceil([llength $loads] * $spare_hot_share))}]
  foreach load [lrange [lsort -real -decreasing -index 2 $loads] 0 [expr {$hot_count - 1}]] {
    set spare_hot([lindex $load 0],[lindex $load 1]) 1
  }
  puts [format "spares: %d of %d routed cells kept clear as the hottest, from %.0f%% use" $hot_count \
    [llength $loads] [expr {100 * [lindex [lsort -real -decreasing -index 2 $loads] [expr {$hot_count - 1}] 2]}]]

  # Clock of the spare flops, and counts by type
  set spare_clock_net [[$block findBTerm clk] getNet]
  set spare_counts {}

  set grid_total [expr {int(round($placed_cells * $spare_share))}]

  # Spares of the change beside its registers, in and around the spare room
  if {[info exists spare_need]} {
    if {$spare_room eq {}} {
      error "spares: no spare room of [lindex $spare_size 0] x [lindex $spare_size 1] um in the floorplan"
    }

    # Registers of the change and their middle
    set registers {}
    foreach inst [$block getInsts] {
      foreach pattern $spare_need_registers {
        if {[string match $pattern [$inst getName]]} {
          lappend registers [$inst getLocation]
          break
        }
      }
    }
    if {[llength $registers] == 0} {
      error "spares: no register matches $spare_need_registers"
    }
    set register_x [expr {[tcl::mathop::+ {*}[lmap place $registers {lindex $place 0}]] / [llength $registers]}]
    set register_y [expr {[tcl::mathop::+ {*}[lmap place $registers {lindex $place 1}]] / [llength $registers]}]

    # The need with its margin, flops first, the others turn by turn
    set flops {}
    set queues {}
    dict for {type count} $spare_need {
      set total [expr {int(ceil($count * $spare_need_margin))}]
      if {[string match SDF* $type]} {
        lappend flops {*}[lrepeat $total $type]
      } else {
        dict set queues $type $total
      }
    }
    set others {}
    while {[dict size $queues]} {
      dict for {type left} $queues {
        lappend others $type
        if {$left > 1} {
          dict set queues $type [expr {$left - 1}]
        } else {
          dict unset queues $type
        }
      }
    }
    set clusters [expr {int(ceil(([llength $flops] + [llength $others]) / double($spare_cluster_size)))}]
    set dealt [lmap flop_group [deal $flops $clusters] other_group [deal $others $clusters] {
      concat $flop_group $other_group
    }]

    # Centres on a lattice over the room and its surroundings, the room first, then nearest the
    # registers; the clusters with flops take the centres nearest the registers
    lassign $spare_room room_left room_bottom room_right room_top
    set pitch_x [expr {round(2.16 * $dbu)}]
    set pitch_y [expr {round(1.62 * $dbu)}]
    set reach [expr {round($spare_need_reach * $dbu)}]
    set centres {}
    for {set x [expr {$room_left - $reach + $pitch_x / 2}]} {$x < $room_right + $reach} {incr x $pitch_x} {
      for {set y [expr {$room_bottom - $reach + $pitch_y / 2}]} {$y < $room_top + $reach} {incr y $pitch_y} {
        set outside [expr {max($room_left - $x, 0, $x - $room_right) + max($room_bottom - $y, 0, $y - $room_top)}]
        set near [expr {abs($x - $register_x) + abs($y - $register_y)}]
        lappend centres [list $x $y $outside $near]
      }
    }
    set centres [lrange [lsort -integer -index 2 [lsort -integer -index 3 $centres]] 0 [expr {$clusters - 1}]]
    set centres [lsort -integer -index 3 $centres]
    set dealt [lsort -command {apply {{first second} {
      expr {[llength [lsearch -all $second SDF*]] - [llength [lsearch -all $first SDF*]]}
    }}} $dealt]
    set number 0
    foreach types $dealt centre $centres {
      spare_cluster [format spare_need%02d $number] $types [lindex $centre 0] [lindex $centre 1]
      incr number
    }

    # Check the flops' distance to the nearest register of the change
    set farthest 0.0
    foreach inst [$block getInsts] {
      if {![string match spare_need* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      lassign [$inst getLocation] x y
      set nearest [tcl::mathfunc::min {*}[lmap place $registers {
        expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) / $dbu}
      }]]
      set farthest [expr {max($farthest, $nearest)}]
    }
    puts [format "spares: %d cells of the change in %d clusters, flops at most %.2f um from its registers" \
      [expr {[llength $flops] + [llength $others]}] $clusters $farthest]
    if {$farthest > $spare_flop_reach} {
      error [format "spares: a flop of the change stands %.2f um from its registers, over %.1f um" $farthest $spare_flop_reach]
    }
    lappend spare_keep_out [list [expr {$room_left - $reach}] [expr {$room_bottom - $reach}] \
      [expr {$room_right + $reach}] [expr {$room_top + $reach}]]
  }

  # Buffers of the change beside base registers that it reads far from the spare room, so that a
  # weak register can hand its new loads to a buffer at its side
  if {[info exists spare_relief]} {
    set number 0
    foreach {pattern types} $spare_relief {
      set places [lmap inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        $inst getLocation
      }]
      if {[llength $places] == 0} {
        error "spares: no register matches $pattern"
      }
      set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
      spare_cluster [format spare_relief%02d $number] $types $x $y
      puts [format "spares: %d relief buffers beside %s, at (%.2f, %.2f) um" [llength $types] $pattern \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr number
    }
  }

  # General spares, the types dealt turn by turn
  set clusters [expr {max(1, int(round($grid_total / double($spare_cluster_size))))}]
  set general {}
  for {set index 0} {$index < $grid_total} {incr index} {
    lappend general [lindex $spare_grid_types [expr {$index % [llength $spare_grid_types]}]]
  }
  set dealt [deal $general $clusters]

  # Centres beside the groups of the level's own cells, by their share of the cells
  if {$spare_layout eq "groups"} {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
      foreach group $spare_groups {
        if {[regexp "^[string map {. \\.} $group]\[./\]" [$inst getName]]} {
          dict lappend members $group [$inst getLocation]
          break
        }
      }
    }
    set grouped [tcl::mathop::+ {*}[lmap group [dict keys $members] {llength [dict get $members $group]}]]
    set centres {}
    set left $clusters
    foreach group $spare_groups {
      if {![dict exists $members $group]} {
        error "spares: no cell of $group"
      }
      set places [lsort -integer -index 1 [lsort -integer -index 0 [dict get $members $group]]]
      set share [expr {$group eq [lindex $spare_groups end] ? $left :
        max(1, int(round($clusters * [llength $places] / double($grouped))))}]
      set share [expr {min($share, $left)}]
      set left [expr {$left - $share}]
      for {set index 0} {$index < $share} {incr index} {
        set place [lindex $places [expr {int(($index + 0.5) * [llength $places] / $share)}]]
        lappend centres [list {*}$place [regsub {^u_} $group {}]]
      }
    }

  # Centres on an even lattice over the rows, clear of the keep-out boxes
  } else {
    set left [expr {$spare_x_origin + [tcl::mathfunc::min {*}[lmap index [array names spare_row_runs] {
      tcl::mathfunc::min {*}[lmap run $spare_row_runs($index) {lindex $run 0}]}]] * $spare_site_width}]
    set right [expr {$spare_x_origin + ([tcl::mathfunc::max {*}[lmap index [array names spare_row_runs] {
      tcl::mathfunc::max {*}[lmap run $spare_row_runs($index) {lindex $run 1}]}]] + 1) * $spare_site_width}]
    set bottom [expr {$spare_y_origin + [tcl::mathfunc::min {*}[array names spare_row_runs]] * $spare_row_height}]
    set top [expr {$spare_y_origin + $spare_row_count * $spare_row_height}]
    set scale 1.0
    while {1} {
      set across [expr {max(1, int(round(sqrt($clusters * $scale * ($right - $left) / double($top - $bottom)))))}]
      set down [expr {max(1, int(round($clusters * $scale / double($across))))}]
      set points {}
      for {set line 0} {$line < $down} {incr line} {
        for {set column 0} {$column < $across} {incr column} {
          set x [expr {$left + int(($column + 0.5) * ($right - $left) / $across)}]
          set y [expr {$bottom + int(($line + 0.5) * ($top - $bottom) / $down)}]
          set row [expr {($y - $spare_y_origin) / $spare_row_height}]
          set site [expr {($x - $spare_x_origin) / $spare_site_width}]
          if {![on_rows $row $site 1]} continue
          set clear 1
          foreach box $spare_keep_out {
            lassign $box box_left box_bottom box_right box_top
            if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
              set clear 0
              break
            }
          }
          if {$clear} {
            lappend points [list $x $y grid]
          }
        }
      }
      if {[llength $points] >= $clusters} break
      set scale [expr {$scale * 1.1}]
    }
    set centres [lmap index [lsearch -all [lrepeat $clusters x] x] {
      lindex $points [expr {int(($index + 0.5) * [llength $points] / $clusters)}]
    }]
    puts [format "spares: lattice of %d by %d, %d of its points clear" $across $down [llength $points]]
  }

  # Move the flops to the clusters of the groups that may take them
  if {[info exists spare_flop_groups]} {
    set flops {}
    set dealt [lmap types $dealt {
      lappend flops {*}[lsearch -all -inline $types SDF*]
      lsearch -all -inline -not $types SDF*
    }]
    set hosts [lsearch -all [lmap centre $centres {expr {"u_[lindex $centre 2]" in $spare_flop_groups}}] 1]
    if {[llength $flops] && [llength $hosts] == 0} {
      error "spares: no cluster of $spare_flop_groups to take the spare flops"
    }
    set index 0
    foreach flop $flops {
      lset dealt [lindex $hosts [expr {$index % [llength $hosts]}]] end+1 $flop
      incr index
    }
  }

  set numbers {}
  foreach types $dealt centre $centres {
    lassign $centre x y label
    dict incr numbers $label
    spare_cluster [format spare_%s%02d $label [expr {[dict get $numbers $label] - 1}]] $types $x $y
  }
  puts "spares: $grid_total general cells in $clusters clusters, about [expr {100.0 * $spare_share}]% of $placed_cells placed cells"
  set total 0
  dict for {type count} [lsort -stride 2 -index 0 $spare_counts] {
    puts "spares:   $type $count"
    incr total $count
  }
  puts "spares: $total spare cells placed"
}
spare_pool
