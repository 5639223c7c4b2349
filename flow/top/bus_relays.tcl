# Bus relays

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set row_height 0.27
set site_width 0.054

# Edges of the edge channels' rows, clear of the partitions' halos, and the end stations
set halo_y [lindex $macro_halo 1]
set north_bottom [expr {[[[$block findInst u_slice0] getBBox] yMax] / double($dbu) + $halo_y}]
set south_top [expr {[[[$block findInst u_slice2] getBBox] yMin] / double($dbu) - $halo_y}]
set west_end [expr {[[[$block findInst u_slice0] getBBox] xMin] / double($dbu) + $bus_station_inset}]
set east_end [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu) - $bus_station_inset}]

# Stations along the edge channels, since the slices and the roll-up leave the bus no other
# west-east track. The end stations stand a little inside the edge channels, clear of the
# corners where all the bits of a channel turn.
set span [expr {$east_end - $west_end}]
set intervals [expr {int(ceil($span / $bus_station_pitch))}]
set stations {}
for {set index 0} {$index <= $intervals} {incr index} {
  lappend stations [expr {$west_end + $index * $span / $intervals}]
}
puts [format "bus_relays: stations at %s um" [join [lmap x $stations {format %.1f $x}] ", "]]

# Height of the ports within a few cells of a pin, searching back through inputs or on
# through outputs
proc port_heights {iterm direction depth} {
  set heights {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend heights $y
    }
  }
  if {[llength $heights] || $depth == 0} {
    return $heights
  }
  if {$direction eq "back"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] ni {CLK SI SE}} {
          lappend heights {*}[port_heights $input back [expr {$depth - 1}]]
        }
      }
    }
  } else {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend heights {*}[port_heights $output on [expr {$depth - 1}]]
        }
      }
    }
  }
  return $heights
}

# Nets from the west stage to the east stage, with the height of the bus ports behind them
proc fence_of {inst} {
  set group [$inst getGroup]
  expr {$group eq "NULL" ? "" : [$group getName]}
}
set bits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [fence_of [$driver getInst]] ne "west_stage"} continue
  set far {}
  set heights {}
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [[$input getMTerm] getName] eq "D"} {
      lappend heights {*}[port_heights $input back 2]
    }
  }
  foreach iterm [$net getITerms] {
    if {[fence_of [$iterm getInst]] eq "east_stage"} {
      lappend far $iterm
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend heights {*}[port_heights $output on 2]
        }
      }
    }
  }
  if {[llength $far] == 0} continue
  set mean [expr {[llength $heights] ? [tcl::mathop::+ {*}$heights] / double([llength $heights]) / $dbu : $die_height / 2}]
  lappend bits [list $mean $net $far]
}
if {[llength $bits] == 0} {
  error "bus_relays: no net runs from the west stage to the east stage"
}

# Upper bits north, lower bits south, each in the order of the height of its ports so that no
# two bits cross in a channel
set bits [lsort -real -decreasing -index 0 $bits]
set north_count [expr {int(round([llength $bits] * $bus_north_share))}]
set channels [dict create \
  north [lrange $bits 0 [expr {$north_count - 1}]] \
  south [lreverse [lrange $bits $north_count end]]]

# Row segments, and the sites taken in each row by the fixed cells, taps and endcaps, in
# database units by the height of the row
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Free site in a row nearest a place, which the relay then takes: its corner and orientation
proc take_site {row x width} {
  global segments taken dbu row_height site_width
  set y [expr {round($row * $row_height * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set wanted [expr {round($x / $site_width) * $site}]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set rows [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$wanted + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    set right [expr {$left + $width}]
    set orient ""
    foreach segment $rows {
      if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
        set orient [lindex $segment 2]
      }
    }
    if {$orient eq ""} continue
    set clear 1
    foreach span $spans {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend taken $y [list $left $right]
      return [list $left $y $orient]
    }
  }
  error [format "bus_relays: no free site near %.2f um in row %d" $x $row]
}

# Relay each bit at every station, from the east end back to the west, so that placement, repair
# and routing all see the route that the wire will take. Each station is a block of rows filled
# in the order of the bits, clear of the rows on the die's edges, which go after global placement. The relays stand on free sites, locked before the cells around them
# are placed, and a new relay joins the fence of the cell that it drives, so take it out again.
set relay_width [[[ord::get_db] findMaster $bus_relay_cell] getWidth]
set relays {}
set chain_nets {}
dict for {channel members} $channels {
  set low [expr {$channel eq "north" ? $north_bottom : 0.0}]
  set high [expr {$channel eq "north" ? $die_height : $south_top}]
  set channel_rows {}
  dict for {y spans} $segments {
    set full [expr {[llength $spans] == 1 && [lindex $spans 0 0] == 0 && [lindex $spans 0 1] >= round($die_width * $dbu)}]
    set inside [expr {$y > 0 && $y + $row_height * $dbu < round($die_height * $dbu)}]
    if {$full && $inside && $y >= $low * $dbu && $y + $row_height * $dbu <= $high * $dbu} {
      lappend channel_rows [expr {round($y / ($row_height * $dbu))}]
    }
  }
  set channel_rows [lsort -integer $channel_rows]
  if {$channel eq "north"} {
    set channel_rows [lreverse $channel_rows]
  }
  set rows [llength $channel_rows]
  set columns [expr {int(ceil([llength $members] / double($rows)))}]
  set index 0
  foreach bit $members {
    lassign $bit height net far
    set row [lindex $channel_rows [expr {$index / $columns}]]
    set column [expr {$index % $columns}]
    set load_pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach x [lreverse $stations] {
      set relay_x [expr {$x + ($column - ($columns - 1) / 2.0) * $bus_relay_pitch}]
      set relay [insert_buffer -buffer_cell $bus_relay_cell -load_pins [lmap pin $load_pins {get_pins $pin}] \
        -buffer_name bus_relay_$channel -net_name bus_relay_$channel]
      set inst [$block findInst [get_full_name $relay]]
      lassign [take_site $row $relay_x $relay_width] left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus LOCKED
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        $group removeInst $inst
      }
      lappend relays $relay
      lappend chain_nets [[$inst findITerm Y] getNet]
      set load_pins [list "[get_full_name $relay]/A"]
    }
    incr index
  }
  puts [format "bus_relays: %d bits in the %s channel, %d rows of %d at each station" \
    [llength $members] $channel [expr {int(ceil([llength $members] / double($columns)))}] $columns]
}

# Hold the nets between relays, and with them the relays, as they are. The nets out of the west
# stage stay free, since they also reach the next scan flop, whose hold repair needs them.
set_dont_touch [get_nets [lmap net $chain_nets {$net getName}]]
puts "bus_relays: [llength $relays] relays"
