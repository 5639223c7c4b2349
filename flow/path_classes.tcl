# Worst paths by class

# Class of a path by its two ends: a port of the level, a partition's pin, a memory macro's pin,
# a clock gate's enable, or a register
proc path_end_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in {hhd_slice hhd_rollup}} { return partition }
  if {[string match fake* $master]} { return macro }
  if {[string match ICG* $master] && [get_property $pin name] eq "ENA"} { return gate }
  return register
}

proc path_class {start end} {
  set from [path_end_kind $start]
  set to [path_end_kind $end]
  if {$from eq "port" && $to eq "port"} { return "port to port" }
  if {$from eq "port"} { return "port in" }
  if {$to eq "port"} { return "port out" }
  if {$from eq "partition" || $to eq "partition"} { return "partition pin" }
  if {$to eq "macro"} { return "macro input" }
  if {$from eq "macro"} { return "macro output" }
  if {$to eq "gate"} { return "clock gate enable" }
  return "register to register"
}

# Write the worst endpoints of each class at the slow corner, and the slack that each class
# lacks to reach the aim
proc report_path_classes {file {aim 10.0} {count 3} {paths 5000}} {
  set found [find_timing_paths -path_delay max -scene slow -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack]
  set classes {}
  foreach path $found {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    if {[dict exists $classes $class] && [llength [dict get $classes $class]] >= $count} continue
    dict lappend classes $class [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
  }
  set out [open $file w]
  puts $out [format "%-22s %9s %9s  %s" class slack needed "worst endpoints (start -> end)"]
  foreach class [lsort [dict keys $classes]] {
    set rows [dict get $classes $class]
    set worst [lindex $rows 0 0]
    set needed [expr {max(0.0, $aim - $worst)}]
    puts $out [format "%-22s %9.1f %9.1f" $class $worst $needed]
    foreach row $rows {
      lassign $row slack start end
      puts $out [format "%-22s %9.1f %9s  %s -> %s" "" $slack "" $start $end]
    }
  }
  close $out
  puts "path_classes: [dict size $classes] classes among the [llength $found] worst endpoints, in $file"
}
