# Margin on the base nets that the sticky rule reads

proc tap_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Read the names that the RTL gives to nets: ports and the wires that synthesis kept
proc rtl_net_names {netlist} {
  set names {}
  set file [open $netlist]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*(input|output|wire)\s+(\[([0-9]+):([0-9]+)\]\s+)?\\?([^\s;]+)\s*;} $line -> kind range msb lsb name]} {
      continue
    }
    if {[regexp {^_[0-9]+_$} $name]} continue
    if {$range eq ""} {
      dict set names $name 1
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set names "$name\[$bit\]" 1
    }
  }
  close $file
  return $names
}

proc tap_query {anchor} {
  lassign $anchor kind name
  return [get_$kind [tap_pattern $name]]
}

proc worst_slack_through {objects} {
  set paths [find_timing_paths -through $objects -path_delay max -scene slow]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
}

# Find the object that a margin names for a read net: the nearest net behind it on its worst path
# that the RTL names, else the output pin of the register that starts that path. Returns the
# object as {nets|pins name} with the worst slack through it, or nothing where no path passes.
proc tap_anchor {net_name rtl_names} {
  set paths [find_timing_paths -through [get_nets [tap_pattern $net_name]] -path_delay max -scene slow]
  if {![llength $paths]} {
    return {}
  }
  set pins [lmap point [get_property [lindex $paths 0] points] {get_property $point pin}]
  set nets [lmap pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    expr {[llength $net] ? [string map {\\ {}} [get_full_name $net]] : ""}
  }]
  set anchor [list pins [string map {\\ {}} [get_full_name [lindex $pins 0]]]]
  for {set index [lsearch -exact $nets $net_name]} {$index >= 0} {incr index -1} {
    if {[dict exists $rtl_names [lindex $nets $index]]} {
      set anchor [list nets [lindex $nets $index]]
      break
    }
  }
  return [list {*}$anchor [worst_slack_through [tap_query $anchor]]]
}

# Read the budgets below the period of a margin file, by object. Lines of another form, such as
# limits in ps or numbered nets of an older base, are dropped.
proc read_tap_budgets {path} {
  set budgets {}
  if {![file exists $path]} {
    return $budgets
  }
  set file [open $path]
  set dropped 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^set_max_delay \[expr \{\$clk_period - ([0-9]+)\}\] -through \[get_(nets|pins) \{(.*)\}\]$} $line \
           -> budget kind pattern]} {
      dict set budgets [list $kind [string map {\\[ [ \\] ]} $pattern]] $budget
    } else {
      incr dropped
    }
  }
  close $file
  puts "tap_margin: [dict size $budgets] budgets read from $path, $dropped lines of another form dropped"
  return $budgets
}

# Keep the larger budget of an object
proc add_tap_budget {budgets_name anchor budget} {
  upvar $budgets_name budgets
  set key [lrange $anchor 0 1]
  if {![dict exists $budgets $key] || $budget > [dict get $budgets $key]} {
    dict set budgets $key $budget
  }
}

proc write_tap_margin {path budgets header} {
  set file [open $path w]
  puts $file "# Margin on the base nets that the sticky rule reads"
  foreach line $header {
    puts $file "#   $line"
  }
  foreach key [lsort [dict keys $budgets]] {
    lassign $key kind name
    puts $file "set_max_delay \[expr {\$clk_period - [dict get $budgets $key]}\] -through \[get_$kind {[tap_pattern $name]}\]"
  }
  close $file
}
