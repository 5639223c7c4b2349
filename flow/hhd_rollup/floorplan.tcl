# Roll-up floorplan, in its own R0 frame

# Memories by role
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict for {role pattern} $macro_roles {
    if {[string match -nocase $pattern [$inst getName]]} {
      dict set macros $role $inst
    }
  }
}
if {[dict size $macros] != 4} {
  error "floorplan: expected CB0, CB1, BL0 and BL1, found [dict keys $macros]"
}
set master [[dict get $macros CB0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
source flow/interface.tcl
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
if {abs($die_height - (2 * $slice_die_height + $middle_channel)) > 0.001} {
  error "floorplan: die height $die_height um does not fit two slices and the middle channel"
}
set middle [expr {0.27 * round(($core_bottom + $core_top) / 2 / 0.27)}]
set centre [expr {0.108 * round((($core_left + $core_right) / 2 - $macro_width / 2) / 0.108)}]

# Candidate links: the upper slices' pins shifted by a slice and the channel, the lower
# slices' pins mirrored, as the slices stand MX and R180 there
set span [expr {73 * $candidate_pitch}]
set upper_base [expr {$slice_die_height + $middle_channel + $candidate_base}]
set lower_base [expr {$slice_die_height - $candidate_base}]

# Baselines in the north corners, pins facing each other
place_macro -macro_name [[dict get $macros BL0] getName] -orientation MY \
  -location [list $core_left [expr {$core_top - $macro_height}]]
place_macro -macro_name [[dict get $macros BL1] getName] -orientation R0 \
  -location [list [expr {$core_right - $macro_width}] [expr {$core_top - $macro_height}]]

# Candidate buffers in the middle column, each centred on its pair of links but clear of the
# middle line, CB1 mirrored
set cb0_bottom [expr {max($middle + $middle_gap / 2, $upper_base + $span / 2 - $macro_height / 2)}]
set cb1_top [expr {min($middle - $middle_gap / 2, $lower_base - $span / 2 + $macro_height / 2)}]
place_macro -macro_name [[dict get $macros CB0] getName] -orientation R0 \
  -location [list $centre [expr {0.048 * round($cb0_bottom / 0.048)}]]
place_macro -macro_name [[dict get $macros CB1] getName] -orientation MX \
  -location [list $centre [expr {0.048 * round(($cb1_top - $macro_height) / 0.048)}]]
dict for {role inst} $macros {
  $inst setPlacementStatus FIRM
  puts "floorplan: $role is [$inst getName]"
}

# Pin plan
#   west: slice 0 above the middle, slice 2 below it, on the partition interface's tracks
#   east: slice 1 above the middle, slice 3 below it, likewise
#   north: reports, registers and the window
#   south, middle: clock, reset and scan
foreach {slice edge} {0 west 1 east} {
  set y $upper_base
  foreach port [candidate_ports $slice] {
    place_edge_pin $port $edge $y
    set y [expr {$y + $candidate_pitch}]
  }
}
foreach {slice edge} {2 west 3 east} {
  set y $lower_base
  foreach port [candidate_ports $slice] {
    place_edge_pin $port $edge $y
    set y [expr {$y - $candidate_pitch}]
  }
}
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set_io_pin_constraint -region top:* -pin_names \
  [port_names {rpt_valid rpt_data[*] rpt_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] win_end}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$die_width / 2 - 12}] [expr {$die_width / 2 + 12}]] -pin_names \
  [port_names {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Put every signal pin back where release 1.0.1 had it, since the pins are frozen and the pin
# placer follows the netlist, which release 1.1's clock gates changed
source flow/$level/released_pins.tcl
