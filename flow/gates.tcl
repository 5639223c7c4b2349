# Placement gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed_gates {}

# Print a gate's verdict with its first problems, and note a failure
proc gate_verdict {gate problems} {
  global failed_gates
  if {[llength $problems] == 0} {
    puts "gates: $gate passed"
    return
  }
  puts "gates: $gate FAILED, [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "gates:   $problem"
  }
  if {[llength $problems] > 20} {
    puts "gates:   and [expr {[llength $problems] - 20}] more"
  }
  lappend failed_gates $gate
}

# Unconstrained endpoints and unclocked registers under the constraints of the flow
set report $build/2_place.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set source [open $report]
set problems [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*$}]
close $source
gate_verdict "constrained endpoints" $problems

# Object queries that match nothing, in every mode's constraints. Each pattern is tried alone,
# because a query of several patterns finds something when any one of them matches.
set unmatched {}
set probing 0
proc probe_query {command code result operation} {
  global unmatched probing
  if {$probing || $code != 0} {
    return
  }
  set finder [lindex $command 0]
  set words [lrange $command 1 end]
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -glob -- $word {
      -of_objects {
        return
      }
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
  set probing 1
  foreach pattern $patterns {
    if {[catch {llength [$finder -quiet {*}$options $pattern]} found] || $found == 0} {
      lappend unmatched "[file tail [info script]]: [concat $finder $options [list $pattern]] matches nothing"
    }
  }
  set probing 0
}
set finders {}
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs} {
  if {[info commands $finder] ne ""} {
    lappend finders [namespace origin $finder]
  }
}
foreach finder $finders {
  trace add execution $finder leave probe_query
}
foreach sdc_file [lsort [glob constraints/$level.*.sdc]] {
  puts "gates: reading $sdc_file again for its object queries"
  read_sdc $sdc_file
}
foreach finder $finders {
  trace remove execution $finder leave probe_query
}
gate_verdict "constraint matches" $unmatched

# Macros placed, inside the core, apart and on the manufacturing grid
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $edges left bottom right top
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    lappend problems [format "%s at (%.3f %.3f %.3f %.3f) um leaves the core" $name \
      {*}[lmap edge $edges {expr {$edge / double($dbu)}}]]
  }
  foreach edge $edges {
    if {$edge % $grid != 0} {
      lappend problems [format "%s has an edge at %.4f um, off the %.4f um grid" $name \
        [expr {$edge / double($dbu)}] [expr {$grid / double($dbu)}]]
      break
    }
  }
  lappend boxes [list $name {*}$edges]
}
for {set first 0} {$first < [llength $boxes]} {incr first} {
  lassign [lindex $boxes $first] name left bottom right top
  foreach other [lrange $boxes [expr {$first + 1}] end] {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      lappend problems "$name overlaps $other_name"
    }
  }
}
if {[llength $boxes] == 0 && [llength $problems] == 0} {
  lappend problems "no macro found in $level"
}
puts "gates: [llength $boxes] placed macros"
gate_verdict "macros" $problems

# Supply pins of every instance on a supply net of their own kind, and the partition's own pins
set problems {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach kind {POWER GROUND} {
  set ports 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq $kind} {
      incr ports [llength [$net getBTerms]]
    }
  }
  if {$ports == 0} {
    lappend problems "$level has no [string tolower $kind] pin"
  }
}
if {$supply_pins == 0} {
  lappend problems "no instance has a supply pin"
}
puts "gates: $supply_pins supply pins of instances"
gate_verdict "supply pins" $problems

# Stop the stage if any gate failed
if {[llength $failed_gates]} {
  error "gates: [llength $failed_gates] failed ([join $failed_gates {, }])"
}
puts "gates: all passed"
