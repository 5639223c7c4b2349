# Flat timing across the hierarchy

set step $::env(FLAT_STEP)
set out $::env(FLAT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set levels {hhd_slice hhd_rollup hhd_top}
set partitions {u_slice0 hhd_slice u_slice1 hhd_slice u_slice2 hhd_slice u_slice3 hhd_slice u_rollup hhd_rollup}
set macro_masters {hhd_slice fakeregfile_128x64 hhd_rollup fakeram_256x64}
file mkdir $out

# Read the cells of one corner, the first library setting the units (ps, fF)
proc read_cells {corner} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
}

# Export: one level's netlist, parasitics and ports from its latest database
if {$step eq "export"} {
  set level $::env(LEVEL)
  set build build/$level

  # Take the latest stage that exists
  set stage ""
  foreach candidate {7_eco 6_final 5_route 5_2_route 4_groute 3_cts 2_place} {
    if {[file exists $build/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
  if {$stage eq ""} {
    puts "flat_timing: FAIL $level has no placed database in $build"
    exit 1
  }
  set routed [expr {$stage in {7_eco 6_final 5_route 5_2_route}}]
  set tree [expr {$stage ne "2_place"}]
  puts "flat_timing: $level from $build/$stage.odb"

  # Views for the database's cells: the macros, or at the top the partitions' timing views
  read_cells SS
  if {$level eq "hhd_top"} {
    foreach partition {hhd_slice hhd_rollup} {
      set view $::env([string toupper $partition]_LIB_SLOW)
      if {![file exists $view]} {
        puts "flat_timing: FAIL no timing view $view for the top's database"
        exit 1
      }
      read_liberty $view
    }
  } else {
    read_liberty $lib_dir/[dict get $macro_masters $level].lib
  }
  read_db $build/$stage.odb
  source $platform/setRC.tcl
  set block [ord::get_db_block]

  # Rename nets that carry a port's name without being its net, as the scan stitch leaves them.
  # Verilog would give them a name of its own, so the SPEF's entry would land on the port's net.
  foreach bterm [$block getBTerms] {
    set other [$block findNet [$bterm getName]]
    if {$other ne "NULL" && $other ne [$bterm getNet]} {
      $other rename "[regsub -all {[][]} [$other getName] _]inner"
    }
  }

  # Parasitics: the flow's own SPEF beside the database, else an estimate from the placement
  set found {}
  foreach corner {slow fast} {
    foreach name [list ${stage}_$corner.spef $stage.spef] {
      if {[file exists $build/$name]} {
        dict set found $corner [file normalize $build/$name]
        break
      }
    }
  }
  if {[dict size $found] == 2} {
    set parasitics extracted
    set spef_slow [dict get $found slow]
    set spef_fast [dict get $found fast]
  } else {
    set parasitics estimated
    set spef_slow [file normalize $out/$level.estimate.spef]
    set spef_fast $spef_slow
    estimate_parasitics -placement -spef_file $spef_slow
    if {$routed} {
      puts "flat_timing: $level is routed but has no SPEF beside $stage.odb, so its wires are estimated"
    }
  }
  puts "flat_timing: $level parasitics $parasitics, $spef_slow"

  # Netlist without the cells that have only supply pins (taps, fillers), which have no timing view
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
      dict set physical [$master getName] 1
    }
  }
  puts "flat_timing: $level leaves out [dict size $physical] kinds of cell with only supply pins"
  write_verilog -remove_cells [dict keys $physical] $out/$level.v

  # Ports as the level has them, and at the top the partitions' pins as its views give them
  set ports [open $out/$level.ports w]
  if {$level eq "hhd_top"} {
    foreach partition {hhd_slice hhd_rollup} {
      foreach mterm [[[ord::get_db] findMaster $partition] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        puts $ports "$partition [$mterm getName] [$mterm getIoType]"
      }
    }
  } else {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      puts $ports "$level [$bterm getName] [$bterm getIoType]"
    }
  }
  close $ports

  # Record of what was read
  set record [open $out/$level.record w]
  puts $record "stage $stage"
  puts $record "database [file normalize $build/$stage.odb]"
  puts $record "routed $routed"
  puts $record "clock_tree $tree"
  puts $record "parasitics $parasitics"
  puts $record "spef_slow $spef_slow"
  puts $record "spef_fast $spef_fast"
  close $record
  puts "flat_timing: wrote $out/$level.v and $out/$level.record"
  exit 0
}

# Timing: one mode at one corner over the whole hierarchy
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_name [dict get {SS slow FF fast} $corner]
set name ${mode}_$corner_name
set failures {}
set summary [open $out/$name.summary w]
puts "flat_timing: $mode mode at the $corner_name corner ($corner)"

# Print a result line and keep it for the targets check
proc result {key args} {
  global summary
  puts $summary "$key [join $args]"
  puts "flat_timing: $key [join $args]"
}
proc fail {reason} {
  global failures
  lappend failures $reason
  puts "flat_timing: FAIL $reason"
}

# Records of the export step
set records {}
foreach level $levels {
  set path $out/$level.record
  if {![file exists $path] || ![file exists $out/$level.v] || ![file exists $out/$level.ports]} {
    fail "no netlist or record of $level in $out; run the export step first"
    continue
  }
  set source [open $path]
  dict set records $level [string map {\n " "} [read -nonewline $source]]
  close $source
  set record [dict get $records $level]
  result netlist $level [dict get $record stage] [dict get $record database]
  result parasitics $level [dict get $record parasitics] [dict get $record spef_$corner_name]
}
if {[llength $failures]} {
  close $summary
  exit 1
}

# Cells and macros of the corner; the partitions come as netlists, never as their views
read_cells $corner
foreach master [dict values $macro_masters] {
  read_liberty $lib_dir/$master.lib
}
foreach level $levels {
  read_verilog $out/$level.v
}
if {![link_design -hier -no_black_boxes hhd_top]} {
  fail "hhd_top does not link: a cell has no Liberty view"
  close $summary
  exit 1
}

# Partitions as hierarchy, with the pins that the top was placed with
set ports_of {}
foreach level $levels {
  set source [open $out/$level.ports]
  foreach line [split [read -nonewline $source] \n] {
    lassign $line master port direction
    dict lappend ports_of [expr {$level eq "hhd_top" ? "view $master" : "netlist $master"}] "$port $direction"
  }
  close $source
}
foreach {inst master} $partitions {
  set cell [get_cells -quiet $inst]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $master} {
    fail "$inst is not linked as the netlist of $master"
  }
}
foreach master {hhd_slice hhd_rollup} {
  set view [lsort [dict get $ports_of "view $master"]]
  set netlist [lsort [dict get $ports_of "netlist $master"]]
  set missing [lmap port $view {expr {$port in $netlist ? [continue] : [lindex $port 0]}}]
  set extra [lmap port $netlist {expr {$port in $view ? [continue] : [lindex $port 0]}}]
  if {[llength $missing] || [llength $extra]} {
    set differences {}
    if {[llength $missing]} {
      lappend differences "[llength $missing] only in the view, such as [lrange $missing 0 3]"
    }
    if {[llength $extra]} {
      lappend differences "[llength $extra] only in the database, such as [lrange $extra 0 3]"
    }
    fail "the top was placed with a view of $master whose pins differ from its database: [join $differences {, }]"
  }
}
result instances [llength [get_cells -hierarchical *]]

# Parasitics, each partition at its own instance
foreach {inst master} $partitions {
  read_spef -path $inst [dict get $records $master spef_$corner_name]
}
read_spef [dict get $records hhd_top spef_$corner_name]

# Clocks propagate only once every level has its tree, since an unbuffered clock net of a
# level without one would stand for latencies of several nanoseconds
set trees [lmap level $levels {dict get $records $level clock_tree}]
set ::clock_tree_built [expr {0 ni $trees}]
read_sdc constraints/hhd_top.$mode.sdc

# The top's false paths into the partitions' chains end on the partitions' scan inputs, which
# are no endpoints once the partitions are flat, so take them through those pins here
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -through [get_pins {u_slice*/scan_in[*] u_rollup/scan_in[*]}]
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  result clocks propagated
} else {
  set treeless [lmap level $levels {expr {[dict get $records $level clock_tree] ? [continue] : $level}}]
  result clocks ideal, no clock tree yet in $treeless
}

# Drivers without parasitics. Constant nets, such as those of ties, and nets that reach nothing
# carry no timing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    fail "report_parasitic_annotation: line '$pin_name' names no pin"
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set net [get_property $pin net]
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  lappend unannotated $pin_name
}
result unannotated [llength $unannotated] [lrange $unannotated 0 4]
if {[llength $unannotated]} {
  fail "[llength $unannotated] driven nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# Whole design, its worst paths first in the report
set report $out/$name.paths.rpt
file delete $report
foreach {side check} {max setup min hold} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  set channel [open $report a]
  puts $channel "==== whole design $check"
  puts $channel $text
  close $channel
  result ${check}_wns [format %.1f [sta::worst_slack -$side]]
  result ${check}_tns [format %.1f [sta::total_negative_slack -$side]]
  if {[sta::worst_slack -$side] < 0} {
    fail [format "%s slack %.1f ps" $check [sta::worst_slack -$side]]
  }
}

# Port registers of each partition: those that its data inputs reach and those that drive its
# data outputs. Clock, scan, strap and the enables under case analysis are left out.
proc port_registers {inst} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $inst/*] {
    set port [regsub {\[.*} [string range [get_full_name $pin] [string length $inst/] end] {}]
    if {$port in {clk scan_en scan_mode scan_in scan_out slice_id}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set capture {}
  foreach end [get_fanout -from $inputs -endpoints_only] {
    if {[string match $inst/* [get_full_name $end]] && [get_property [get_property $end instance] is_sequential]} {
      lappend capture $end
    }
  }
  set launch [get_fanin -to $outputs -startpoints_only]
  set launch [lmap start $launch {expr {[string match $inst/* [get_full_name $start]] ? $start : [continue]}}]
  set outside_launch [get_fanin -to $inputs -startpoints_only]
  set outside_capture [get_fanout -from $outputs -endpoints_only]
  return [list $capture $launch $outside_launch $outside_capture]
}
# Tell whether a pin is on a register of the top itself
proc in_top {pin} {
  if {[regexp {^u_(slice[0-3]|rollup)/} [get_full_name $pin]] || [get_property $pin is_port]} {
    return 0
  }
  get_property [get_property $pin instance] is_sequential
}
set capture {}
set launch {}
set top_launch {}
set top_capture {}
foreach {inst master} $partitions {
  lassign [port_registers $inst] inside_capture inside_launch outside_launch outside_capture
  dict set capture $inst $inside_capture
  dict set launch $inst $inside_launch
  foreach pin $outside_launch {
    if {[in_top $pin]} {
      lappend top_launch $pin
    }
  }
  foreach pin $outside_capture {
    if {[in_top $pin]} {
      lappend top_capture $pin
    }
  }
  result port_registers $inst [llength $inside_capture] in [llength $inside_launch] out
  if {![llength $inside_capture] || ![llength $inside_launch]} {
    fail "$inst shows no port registers"
  }
}
set top_launch [lsort -unique $top_launch]
set top_capture [lsort -unique $top_capture]
result port_registers top [llength $top_capture] in [llength $top_launch] out

# Worst paths across each boundary
set slice_launch [concat {*}[lmap inst {u_slice0 u_slice1 u_slice2 u_slice3} {dict get $launch $inst}]]
set slice_capture [concat {*}[lmap inst {u_slice0 u_slice1 u_slice2 u_slice3} {dict get $capture $inst}]]
set crossings [list \
  slice_to_rollup $slice_launch [dict get $capture u_rollup] \
  rollup_to_slice [dict get $launch u_rollup] $slice_capture \
  top_to_slice $top_launch $slice_capture \
  slice_to_top $slice_launch $top_capture \
  top_to_rollup $top_launch [dict get $capture u_rollup] \
  rollup_to_top [dict get $launch u_rollup] $top_capture]
foreach {crossing from to} $crossings {
  foreach {side check} {max setup min hold} {
    if {![llength $from] || ![llength $to]} {
      fail "no registers found for $crossing"
      continue
    }
    with_output_to_variable text {
      report_checks -from $from -to $to -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1
    }
    set channel [open $report a]
    puts $channel "==== $crossing $check"
    puts $channel $text
    close $channel
    set slacks [regexp -all -inline -- {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
      fail "no $check path found from $crossing"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap {match value} $slacks {set value}]]
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    result crossing $crossing $check [format %.1f $worst] $start $end
  }
}

# Clock insertion and spread at the port registers, from the late rising arrival at their
# clock pins; with ideal clocks there is nothing to measure
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {![get_property $pin is_register_clock]} {
      set cell [get_property $pin instance]
      set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    }
    lappend found {*}$pin
  }
  return [lsort -unique $found]
}
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
    fail "no rising clk arrival at [get_full_name $pin]"
    return ""
  }
  return $late
}
if {!$::clock_tree_built} {
  result insertion not measured, clocks ideal
} else {
  set groups {}
  foreach {inst master} $partitions {
    dict set groups $inst [clock_pins [concat [dict get $capture $inst] [dict get $launch $inst]]]
  }
  dict set groups top [clock_pins [concat $top_launch $top_capture]]
  set all_arrivals {}
  dict for {group pins} $groups {
    if {![llength $pins]} {
      fail "no port registers of $group to measure"
      continue
    }
    set timed {}
    foreach pin $pins {
      set arrival [late_arrival $pin]
      if {$arrival ne ""} {
        lappend timed [list [get_full_name $pin] $arrival]
      }
    }
    if {![llength $timed]} continue
    set arrivals [lmap entry $timed {lindex $entry 1}]
    # The three earliest and latest registers of the group, to say where the spread comes from
    set sorted [lsort -real -index 1 $timed]
    foreach entry [lrange $sorted 0 2] {
      result early $group [lindex $entry 0] [format %.1f [lindex $entry 1]]
    }
    foreach entry [lrange $sorted end-2 end] {
      result late $group [lindex $entry 0] [format %.1f [lindex $entry 1]]
    }
    lappend all_arrivals {*}$arrivals
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    result insertion $group [llength $arrivals] registers [format "min %.1f mean %.1f max %.1f" \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
  if {[llength $all_arrivals]} {
    result port_skew [format %.1f [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
  }
}
puts "flat_timing: paths in $report"

# Verdict, after everything is printed
if {[llength $failures]} {
  result verdict FAIL [llength $failures] problems
  close $summary
  exit 1
}
result verdict PASS
close $summary
exit 0
