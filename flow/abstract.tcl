# Partition views for the top

set level $::env(LEVEL)
set stage $::env(STAGE)
set build build/$level
set views $build/views
file mkdir $views
source flow/platform.tcl

# Placed design
read_db $build/$stage.odb
set_routing_layers -signal M2-M6 -clock M2-M6

# Constraints without the port drivers, which the timing model would count into every arc
set source [open constraints/$level.func.sdc]
set text [read $source]
close $source
set copy [open $views/$level.views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $views/$level.views.sdc
estimate_parasitics -placement

# Timing view of this corner
set corner_name [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib
puts "abstract: wrote $views/${level}_$corner_name.lib"

# Physical view, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "abstract: wrote $views/$level.lef"
}
