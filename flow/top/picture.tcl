# Top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image [file normalize $::env(PICTURE_PNG)]
puts "picture: $def_file to $image"

# Views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HHD_SLICE_LEF)
read_lef $::env(HHD_ROLLUP_LEF)
read_def $def_file

# Draw cells and blocks without the supply straps, which would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
file delete -force $image
save_image -width 1600 {*}$hidden $image
if {![file exists $image]} {
  error "picture: no image was written"
}
puts "picture: wrote $image"
