# Flow-only margins of a level, on top of its sign-off constraints

set margin_dir [expr {[info exists ::env(MARGIN_DIR)] ? $::env(MARGIN_DIR) : "flow/$level"}]
set margin_problems {}
set margin_probing 0

# Check each pattern of an object query alone, since a query of several finds something when any
# one of them matches
proc margin_query {command code result operation} {
  global margin_problems margin_probing margin_file
  if {$margin_probing || $code != 0} return
  set finder [lindex $command 0]
  set options {}
  set patterns {}
  set words [lrange $command 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -glob -- $word {
      -of_objects -
      -filter -
      -hsc {
        lappend options $word [lindex $words [incr index]]
      }
      -quiet {}
      -* {
        lappend options $word
      }
      default {
        if {[catch {lappend patterns {*}$word}]} {
          lappend patterns $word
        }
      }
    }
  }
  set place "$margin_file: [concat [namespace tail $finder] $options [list [lindex $words end]]]"
  if {[llength $result] == 0} {
    lappend margin_problems "$place matches nothing"
    return
  }
  set margin_probing 1
  foreach pattern $patterns {
    set leaf [lindex [split [string map {\\ {}} $pattern] /] 0]
    if {[regexp {^(_[0-9]+_|net[0-9]+|rebuffer[0-9]+|split[0-9]+)$} $leaf]} {
      lappend margin_problems "$place names $leaf, a made-up name that a rebuild gives to other logic"
    } elseif {[llength [$finder -quiet {*}$options $pattern]] == 0} {
      lappend margin_problems "$place: $pattern matches nothing"
    }
  }
  set margin_probing 0
}

# Check that every object list of an exception holds something
proc margin_exception {command operation} {
  global margin_problems margin_file
  set words [lrange $command 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word] && [llength [lindex $words [incr index]]] == 0} {
      lappend margin_problems "$margin_file: [lindex $command 0] $word has an empty list"
    }
  }
}

# Read each margin file under both checks. A query that matches nothing only warns, and an
# exception whose -through or -to list is empty may bind every path, so a margin that names a lost
# object stops the stage. So does a net or cell that synthesis or repair numbered, since a rebuild
# gives that name to other logic.
set margin_finders {}
foreach finder {get_ports get_pins get_cells get_nets get_clocks} {
  lappend margin_finders [namespace origin $finder]
}
set margin_exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  lappend margin_exceptions [namespace origin $command]
}
foreach finder $margin_finders {
  trace add execution $finder leave margin_query
}
foreach command $margin_exceptions {
  trace add execution $command enter margin_exception
}
set margin_files [lsort [glob -nocomplain $margin_dir/margin*.sdc]]
foreach margin_file $margin_files {
  set margin_problems {}
  if {[catch {read_sdc $margin_file} message]} {
    lappend margin_problems "$margin_file: $message"
  }
  if {[llength $margin_problems]} break
  puts "margin: $margin_file read"
}
foreach finder $margin_finders {
  trace remove execution $finder leave margin_query
}
foreach command $margin_exceptions {
  trace remove execution $command enter margin_exception
}

# Stop on the first file with a problem
if {[llength $margin_problems]} {
  foreach problem $margin_problems {
    puts "margin: $problem"
  }
  error "margin: stopped on $margin_file, see the lines above"
}
