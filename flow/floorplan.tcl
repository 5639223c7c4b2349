# Floorplan stage

set level $::env(LEVEL)
set build build/$level
source flow/platform.tcl
source flow/$level/settings.tcl

# Netlist and constraints
read_verilog $build/synth/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      if {[string match *clk [[$iterm getMTerm] getName]]} continue
      incr macro_inputs
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# Inputs that take the -40 ps hold budget
set port_inputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getName] ni {clk scan_en scan_mode}} {
    incr port_inputs
  }
}

# Size the core from the areas
#   Scan: every flop grows from DFFHQNx1 to SDFHx1.
#   Hold: each macro input that is not tied gets hold buffers of BUFx2 size, each port input two.
#   Taps: one TAPCELL (0.108 x 0.27 um) every 12.5 um of row, which is 0.86% of the rows.
set scan_area [expr {$flops * (0.3645 - 0.2916)}]
set hold_area [expr {($macro_inputs * $hold_buffers_per_input + 2 * $port_inputs) * 0.0729}]
set tap_share [expr {0.108 / 12.5}]
set needed [expr {$cell_area + $scan_area + $hold_area + $macro_area}]
set core_area [expr {$needed / ($utilization - $tap_share)}]
if {[info exists fixed_core_height]} {
  set core_height $fixed_core_height
  set core_width [expr {$core_area / $core_height}]
} else {
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]
}
if {[info exists min_core_width] && $core_width < $min_core_width} {
  set core_width $min_core_width
}
set die_width [expr {0.432 * ceil(($core_width + 2 * $core_margin) / 0.432)}]
set die_height [expr {2.16 * ceil(($core_height + 2 * $core_margin) / 2.16)}]

# Keep the released outline, which the top's floorplan and the partition interface hold
if {[info exists released_die]} {
  lassign $released_die released_width released_height
  if {abs($die_width - $released_width) > 0.5 || abs($die_height - $released_height) > 0.001} {
    puts [format "floorplan: sized %.3f x %.3f um, kept at the released %.3f x %.3f um" \
      $die_width $die_height $released_width $released_height]
  }
  set die_width $released_width
  set die_height $released_height
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan %.1f (%d flops), hold %.1f (%d macro and %d port inputs), macros %.1f" \
  $cell_area $scan_area $flops $hold_area $macro_inputs $port_inputs $macro_area]
puts [format "floorplan: core %.3f x %.3f um at %.0f%% with taps, die %.3f x %.3f um" \
  $core_width $core_height [expr {100 * ($needed / ($core_width * $core_height) + $tap_share)}] $die_width $die_height]

# Die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Macros, pins and blockages of the level
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
source flow/$level/floorplan.tcl

# Taps, and no row pieces too short for one
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 14

# Scan flops, then the power grid, which connects their supplies too
source flow/scan_swap.tcl
source flow/pdn.tcl

# Save
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
report_design_area
puts "floorplan: wrote $build/1_floorplan.odb"
