# Level slice floorplan, in its own R0 frame

# Way macros, in name order
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ways [list [$inst getName] $inst]
  }
}
set ways [lmap entry [lsort -dictionary -index 0 $ways] {lindex $entry 1}]
set macro_width [expr {[[[lindex $ways 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $ways 0] getMaster] getHeight] / double($dbu)}]
set pairs [expr {([llength $ways] + 1) / 2}]
puts "floorplan: [llength $ways] ways of $macro_width x $macro_height um in $pairs pairs"

# Place the pairs flush with the north edge, centred, pin edges facing the gap
set row_width [expr {$pairs * (2 * $macro_width + $pin_gap) + ($pairs - 1) * $pair_gap}]
set row_left [expr {0.108 * round(($core_left + $core_right - $row_width) / 2 / 0.108)}]
set macro_bottom [expr {$core_top - $macro_height}]
set gaps {}
set index 0
foreach inst $ways {
  set pair [expr {$index / 2}]
  set pair_left [expr {$row_left + $pair * (2 * $macro_width + $pin_gap + $pair_gap)}]
  if {$index % 2 == 0} {
    set x $pair_left
    set orientation MY
    lappend gaps [expr {$pair_left + $macro_width}]
  } else {
    set x [expr {$pair_left + $macro_width + $pin_gap}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}

# Keep the mouths of the pin gaps clear, where the read and write buses turn south
foreach gap_left $gaps {
  set mouth [odb::dbBlockage_create $block \
    [expr {round(($gap_left - 2.16) * $dbu)}] [expr {round(($macro_bottom - $macro_halo - $mouth_depth) * $dbu)}] \
    [expr {round(($gap_left + $pin_gap + 2.16) * $dbu)}] [expr {round(($macro_bottom - $macro_halo) * $dbu)}]]
  $mouth setSoft
}

# Keep spare room below the middle of the row for the minimum select change
lassign $spare_size spare_width spare_height
set spare_x [expr {($row_left + $row_width / 2) - $spare_width / 2}]
set spare_y [expr {$macro_bottom - $macro_halo - $mouth_depth - $spare_height}]
set spare [odb::dbBlockage_create $block \
  [expr {round($spare_x * $dbu)}] [expr {round($spare_y * $dbu)}] \
  [expr {round(($spare_x + $spare_width) * $dbu)}] [expr {round(($spare_y + $spare_height) * $dbu)}]]
$spare setSoft

# Pin plan
#   east, low: candidates and credit, on the partition interface's tracks
#   east, above them: registers
#   south, middle: key and window from the middle channel, and the strap
#   south, east corner: clock, reset and scan
source flow/interface.tcl
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
if {abs($die_height - $slice_die_height) > 0.001} {
  error "floorplan: die height $die_height um differs from the partition interface's $slice_die_height um"
}
set y $candidate_base
foreach port [candidate_ports] {
  place_edge_pin $port east $y
  set y [expr {$y + $candidate_pitch}]
}
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set third [expr {$die_width / 3}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $third [expr {2 * $third}]] -pin_names \
  [port_names {key_valid key_data[*] key_epoch win_end win_warn slice_id[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$die_width - 24}] [expr {$die_width - 3}]] -pin_names \
  [port_names {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$y + 2}] [expr {$y + 30}]] -pin_names \
  [port_names {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Put every signal pin back where release 1.0.1 had it, since the pins are frozen and the pin
# placer follows the netlist, which release 1.1's clock gates changed
source flow/$level/released_pins.tcl
