# Level views

set level $::env(LEVEL)
set stage $::env(STAGE)
set build build/$level
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/$stage.odb"}]
set parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build/$stage.spef"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# The top reads its partitions' views of this corner, from the variables that name them
if {$level eq "hhd_top"} {
  source flow/top/read.tcl
} else {
  source flow/platform.tcl
}

# Routed design and its extracted wires
read_db $database
if {[info exists ::env(VIEWS_EXTRACT)] && $::env(VIEWS_EXTRACT)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $parasitics
  puts "abstract: wrote $parasitics"
}
read_spef $parasitics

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
set ::clock_tree_built 1
read_sdc $views/$level.views.sdc
set_propagated_clock [all_clocks]

# Timing view of this corner
set corner_name [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib
puts "abstract: wrote $views/${level}_$corner_name.lib"

# Physical view, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "abstract: wrote $views/$level.lef"
}
