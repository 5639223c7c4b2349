# Layout picture

set level $::env(LEVEL)
set stage $::env(STAGE)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_master [dict get {hhd_slice fakeregfile_128x64 hhd_rollup fakeram_256x64} $level]

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $build/$stage.def

# Draw cells, macros and pins, without the supply grid; the viewer only has a size once shown
set image [file normalize $build/$stage.png]
set draw "
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  save_image -width 1600 $image
"
gui::show $draw false
puts "picture: wrote $build/$stage.png"
