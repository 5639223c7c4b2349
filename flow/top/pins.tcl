# Top pin plan
#   west: key in the middle channel, bus input in thirds
#   east: bus output in thirds
#   north: report stream, over the roll-up's report pins
#   south: clocks and resets in the middle among the roll-up's and the top's chains,
#          each pair of slices' chains below their scan pins, ring under the south-west slice

source flow/top/pin_slots.tcl

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

# Mean x of a partition's pins whose names match a pattern
proc pin_centre_x {instance pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum 0.0
  set count 0
  foreach iterm [[$block findInst $instance] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "pins: $instance has no pin matching $pattern"
  }
  return [expr {$sum / $count / $dbu}]
}

# Spread ports evenly along one edge between two offsets, in list order
proc place_along {names edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set offset [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $offset] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $offset] }
      south { set location [list [clear_of_straps $offset] 0] }
      north { set location [list [clear_of_straps $offset] [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d on the %s edge from %.2f to %.2f um on %s" [llength $names] $edge $from $to $layer]
}

# Place a group at a pitch around a centre, refusing to overlap a group placed before
set taken {}
proc place_group {names edge centre pitch layer} {
  global taken
  set half [expr {$pitch * [llength $names] / 2.0}]
  set from [expr {$centre - $half}]
  set to [expr {$centre + $half}]
  set spans [expr {[dict exists $taken $edge] ? [dict get $taken $edge] : {}}]
  foreach span $spans {
    lassign $span other_from other_to
    if {$from < $other_to && $to > $other_from} {
      error [format "pins: a group at %.2f to %.2f um overlaps one at %.2f to %.2f um on the %s edge" \
        $from $to $other_from $other_to $edge]
    }
  }
  dict lappend taken $edge [list $from $to]
  place_along $names $edge $from $to $layer
}

# Bus in thirds: data then sideband, from bit 0
set bus_in [concat [port_names bus_in_data[*]] [port_names bus_in_side[*]]]
set bus_out [concat [port_names bus_out_data[*]] [port_names bus_out_side[*]]]
set third [expr {[llength $bus_in] / 3}]
set half [expr {$third / 2}]
set band [expr {$die_height / 3}]
set edge_gap 1.0

# West: north third, middle third around the key, south third
set key [concat [port_names key_valid] [port_names key_data[*]]]
set west_middle [concat [lrange $bus_in $third [expr {$third + $half - 1}]] $key \
  [lrange $bus_in [expr {$third + $half}] [expr {2 * $third - 1}]]]
place_along [lrange $bus_in 0 [expr {$third - 1}]] west [expr {2 * $band}] [expr {$die_height - $edge_gap}] $pin_layer_west_east
place_along $west_middle west $band [expr {2 * $band}] $pin_layer_west_east
place_along [lrange $bus_in [expr {2 * $third}] end] west $edge_gap $band $pin_layer_west_east

# East: the same thirds
place_along [lrange $bus_out 0 [expr {$third - 1}]] east [expr {2 * $band}] [expr {$die_height - $edge_gap}] $pin_layer_west_east
place_along [lrange $bus_out $third [expr {2 * $third - 1}]] east $band [expr {2 * $band}] $pin_layer_west_east
place_along [lrange $bus_out [expr {2 * $third}] end] east $edge_gap $band $pin_layer_west_east

# North: report stream over the roll-up's report pins
set report [concat [port_names rpt_ready] [port_names rpt_valid] [port_names rpt_data[*]]]
place_group $report north [pin_centre_x u_rollup rpt_*] 0.432 $pin_layer_north_south

# Chains by owner, counted from the partitions' scan pins: the slices' first, slice 0 first,
# then the roll-up's, then the top's
set slice_chains [llength [get_pins u_slice0/scan_in*]]
set rollup_chains [llength [get_pins u_rollup/scan_in*]]
set chains [llength [get_ports scan_in*]]
set rollup_first [expr {[llength [get_cells u_slice*]] * $slice_chains}]
proc chain_range {first count} {
  set numbers {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend numbers $chain
  }
  return $numbers
}
proc chain_ports {direction chains} {
  lmap chain $chains {format "scan_%s\[%d\]" $direction $chain}
}

# South, middle: clocks and resets between the roll-up's and the top's chain inputs and outputs
set middle_chains [chain_range $rollup_first [expr {$chains - $rollup_first}]]
set middle_group [concat scan_en scan_mode [chain_ports in $middle_chains] \
  ring_rst_n ring_clk clk rst_n [chain_ports out $middle_chains]]
place_group $middle_group south [expr {$die_width / 2}] 0.576 $pin_layer_north_south

# South: each pair of slices' chains below their scan pins, in and out side by side
proc chain_pairs {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set west_chains [concat [chain_range 0 $slice_chains] [chain_range [expr {2 * $slice_chains}] $slice_chains]]
set east_chains [concat [chain_range $slice_chains $slice_chains] [chain_range [expr {3 * $slice_chains}] $slice_chains]]
set west_centre [expr {([pin_centre_x u_slice0 scan_*] + [pin_centre_x u_slice2 scan_*]) / 2}]
set east_centre [expr {([pin_centre_x u_slice1 scan_*] + [pin_centre_x u_slice3 scan_*]) / 2}]
place_group [chain_pairs $west_chains] south $west_centre 0.576 $pin_layer_north_south
place_group [chain_pairs $east_chains] south $east_centre 0.576 $pin_layer_north_south

# South, west: ring under the middle of the south-west slice
set ring [concat [port_names {ring_in_valid ring_in_data[*]}] [port_names {ring_out_valid ring_out_data[*]}]]
place_group $ring south [expr {$west_x + $slice_width / 2}] 0.576 $pin_layer_north_south

# Every port must have a pin by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin, such as [lrange $unplaced 0 9]"
}
puts "pins: every signal port placed"
