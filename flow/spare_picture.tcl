# Picture of a level's spare cells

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

# Draw the cells without wires, the spares of the need in one colour and the rest of the pool in another
set image [file normalize $build/${stage}_spares.png]
set draw "
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Layers/* visible false
  select -type Inst -name spare_need* -highlight 0
  select -type Inst -name spare_relief* -highlight 0
  select -type Inst -name spare_grid* -highlight 1
  save_image -width 1600 $image
"
gui::show $draw false
puts "picture: wrote $build/${stage}_spares.png"
