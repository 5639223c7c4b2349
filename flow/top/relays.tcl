# Relays around the roll-up
#   The roll-up blocks M1 to M6 over the full height of both slice rows, so a net with pins
#   west and east of it can only pass through the north or south channel. Give each such net a
#   buffer in that channel for the pins on each far side, so that placement, repair and routing
#   all see the detour. A net whose driver lies west or east gets one relay over the roll-up, a
#   net driven from beside the roll-up one at each end of the channel. Nets of the key broadcast
#   pass north, others take the channel nearer their pins, and nets midway between alternate.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rollup_box [[$block findInst u_rollup] getBBox]
set rollup_left [expr {[$rollup_box xMin] / double($dbu)}]
set rollup_bottom [expr {[$rollup_box yMin] / double($dbu)}]
set rollup_right [expr {[$rollup_box xMax] / double($dbu)}]
set rollup_top [expr {[$rollup_box yMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Centre of an instance's or a port's pin in microns, and its side of the roll-up
proc pin_place {box} {
  global dbu rollup_left rollup_right
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side [expr {$x < $rollup_left ? "west" : ($x > $rollup_right ? "east" : "middle")}]
  list $side $y
}

# Find the nets that pass, the pins on their far sides and their channel
set crossings {}
set skipped {}
set alternate 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins [dict create west {} east {} middle {}]
  set heights {}
  set middle_heights {}
  set driver_side ""
  set skip ""
  foreach bterm [$net getBTerms] {
    lassign [pin_place [$bterm getBBox]] side y
    lappend heights $y
    if {$side eq "middle"} {
      lappend middle_heights $y
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $side
      set driver_name [$bterm getName]
    } else {
      set skip "a port among its loads"
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set skip "clock"
    }
    lassign [pin_place [$iterm getBBox]] side y
    lappend heights $y
    if {$side eq "middle"} {
      lappend middle_heights $y
    }
    if {[$iterm isOutputSignal]} {
      set driver_side $side
      set driver_name [[$iterm getInst] getName]
    } else {
      dict lappend pins $side [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set sides [list $driver_side]
  dict for {side names} $pins {
    if {[llength $names]} {
      lappend sides $side
    }
  }
  if {"west" ni $sides || "east" ni $sides} continue
  if {$skip ne ""} {
    dict incr skipped $skip
    continue
  }

  # Channel: north for the key broadcast, else the side of the pins beside the roll-up, else
  # the side of all pins
  if {[string match $north_relay_drivers $driver_name]} {
    set channel north
  } else {
    set levels [expr {[llength $middle_heights] ? $middle_heights : $heights}]
    set mean [expr {[tcl::mathop::+ {*}$levels] / [llength $levels]}]
    if {abs($mean - $die_height / 2) < 5.0} {
      set channel [expr {[incr alternate] % 2 ? "north" : "south"}]
    } else {
      set channel [expr {$mean > $die_height / 2 ? "north" : "south"}]
    }
  }
  foreach far {west east} {
    if {$far ne $driver_side && [llength [dict get $pins $far]]} {
      set place [expr {$driver_side eq "middle" ? $far : "over"}]
      dict lappend crossings $channel [list [$net getName] [dict get $pins $far] $place]
    }
  }
}

# Place the relays: those over the roll-up evenly along the channel, those for a driver beside
# it at the channel's ends
set relays {}
foreach channel {north south} {
  if {![dict exists $crossings $channel]} continue
  set entries [dict get $crossings $channel]
  set y [expr {$channel eq "north" ? ($rollup_top + $die_height) / 2 : $rollup_bottom / 2}]
  set over [llength [lsearch -all -index 2 $entries over]]
  set step [expr {($rollup_right - $rollup_left) / max($over, 1)}]
  set index 0
  set ends {west 0 east 0}
  foreach entry $entries {
    lassign $entry net_name far place
    switch $place {
      over {
        set x [expr {$rollup_left + ($index + 0.5) * $step}]
        incr index
      }
      west {
        set x [expr {$rollup_left + 1.0 + 0.5 * [dict get $ends west]}]
        dict incr ends west
      }
      east {
        set x [expr {$rollup_right - 1.0 - 0.5 * [dict get $ends east]}]
        dict incr ends east
      }
    }
    set relay [insert_buffer -buffer_cell $relay_cell -load_pins [lmap name $far {get_pins $name}] \
      -location [list $x $y] -buffer_name relay_$channel -net_name relay_$channel]
    lappend relays $relay
  }
  puts "relays: [llength $entries] nets pass the roll-up in the $channel channel"
}
if {[llength $relays]} {
  set_dont_touch $relays
}
dict for {reason count} $skipped {
  puts "relays: $count nets that pass left alone, $reason"
}
