# Top floorplan

source flow/top/settings.tcl
source flow/top/read.tcl
set build $::env(TOP_BUILD)
file mkdir $build/reports

# Netlist
read_verilog $::env(TOP_NETLIST)
link_design hhd_top
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition sizes from their abstracts
foreach partition {hhd_slice hhd_rollup} {
  set master [$db findMaster $partition]
  dict set width $partition [expr {[$master getWidth] / double($dbu)}]
  dict set height $partition [expr {[$master getHeight] / double($dbu)}]
  puts [format "floorplan: %s is %.3f x %.3f um" $partition [dict get $width $partition] [dict get $height $partition]]
}
set slice_width [dict get $width hhd_slice]
set slice_height [dict get $height hhd_slice]
set rollup_width [dict get $width hhd_rollup]
set rollup_height [dict get $height hhd_rollup]

# Middle channel from the partition interface, whose candidate pins run straight
# across the vertical channels from each slice to the roll-up
source flow/interface.tcl
if {abs($slice_height - $slice_die_height) > 0.001} {
  error "floorplan: the slice abstract is $slice_height um tall, the partition interface plans $slice_die_height um"
}

# Size the die
#   Height: two slices, the middle channel and the north and south channels.
#   Width: two slices, the roll-up and four channels, and twice the height.
#   Take the largest height that keeps every channel within the limit, on whole rows,
#   less the snap of each partition onto its tracks.
set channel_aim [expr {$channel_max - $snap_margin}]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set height_by_rows [expr {2 * $slice_height + $middle_channel + 2 * $channel_aim}]
set height_by_columns [expr {(2 * $slice_width + $rollup_width + 4 * $channel_aim) / $outline_ratio}]
set die_height [expr {$row_height * floor(min($height_by_rows, $height_by_columns) / $row_height)}]
set die_width [expr {$outline_ratio * $die_height}]
set channel_x [expr {($die_width - 2 * $slice_width - $rollup_width) / 4}]
set channel_y [expr {($die_height - 2 * $slice_height - $middle_channel) / 2}]
set above_rollup [expr {$die_height - $channel_y - $rollup_height}]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um west-east, %.3f um north and south, %.3f um in the middle, %.3f um above the roll-up" \
  $die_width $die_height $channel_x $channel_y $middle_channel $above_rollup]
foreach {name size} [list west-east $channel_x north-south $channel_y "above the roll-up" $above_rollup] {
  if {$size > $channel_max || $size < $channel_min} {
    error [format "floorplan: the %s channels of %.3f um lie outside %.1f to %.1f um: with the slices %.3f x %.3f um, twice the slice width and the roll-up width may reach %.3f um, and the roll-up height %.3f um" \
      $name $size $channel_min $channel_max $slice_width $slice_height \
      [expr {$outline_ratio * $height_by_rows - 4 * $channel_min}] [expr {2 * $slice_height + $middle_channel}]]
  }
}

# Die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Partitions: slices in two rows of two, the roll-up in the middle column over both rows,
# its south edge level with the south slices'
set west_x $channel_x
set middle_x [expr {2 * $channel_x + $slice_width}]
set east_x [expr {3 * $channel_x + $slice_width + $rollup_width}]
set south_y $channel_y
set north_y [expr {$channel_y + $slice_height + $middle_channel}]
set locations [dict create \
  u_slice0 [list $west_x $north_y] \
  u_slice1 [list $east_x $north_y] \
  u_slice2 [list $west_x $south_y] \
  u_slice3 [list $east_x $south_y] \
  u_rollup [list $middle_x $south_y]]
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend found [$inst getName]
  }
}
set found [lsort $found]
if {$found ne [lsort [dict keys $partition_orientations]]} {
  error "floorplan: the netlist holds the blocks {$found}, not [dict keys $partition_orientations]"
}
dict for {name orientation} $partition_orientations {
  place_macro -macro_name $name -location [dict get $locations $name] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Report the channels as placed
proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}
lassign [box_um [$block findInst u_slice0]] slice0_left slice0_bottom slice0_right slice0_top
lassign [box_um [$block findInst u_slice1]] slice1_left slice1_bottom slice1_right slice1_top
lassign [box_um [$block findInst u_slice2]] slice2_left slice2_bottom slice2_right slice2_top
lassign [box_um [$block findInst u_slice3]] slice3_left slice3_bottom slice3_right slice3_top
lassign [box_um [$block findInst u_rollup]] rollup_left rollup_bottom rollup_right rollup_top
set channels [list \
  "west edge" [expr {min($slice0_left, $slice2_left)}] \
  "west slices to roll-up" [expr {$rollup_left - max($slice0_right, $slice2_right)}] \
  "roll-up to east slices" [expr {min($slice1_left, $slice3_left) - $rollup_right}] \
  "east edge" [expr {$die_width - max($slice1_right, $slice3_right)}] \
  "south edge" [expr {min($slice2_bottom, $slice3_bottom)}] \
  "middle" [expr {min($slice0_bottom, $slice1_bottom) - max($slice2_top, $slice3_top)}] \
  "north edge" [expr {$die_height - max($slice0_top, $slice1_top)}] \
  "below the roll-up" $rollup_bottom \
  "above the roll-up" [expr {$die_height - $rollup_top}]]
set report [open $build/reports/channels.txt w]
foreach {name size} $channels {
  set line [format "channel %-24s %7.3f um" $name $size]
  puts "floorplan: $line"
  puts $report $line
  if {$size > $channel_max} {
    close $report
    error "floorplan: the $name channel is wider than $channel_max um"
  }
}
close $report

# Taps in every channel row, clear of the partitions' edges
lassign $macro_halo halo_x halo_y
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pins, scan flops and power grid
source flow/top/pins.tcl
source flow/scan_swap.tcl
source flow/top/pdn.tcl

# Save
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
report_design_area
puts "floorplan: wrote $build/1_floorplan.odb"
