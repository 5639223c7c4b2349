# Partition synthesis
#
# gatesyn tools/synth.tcl LEVEL OUTPUT_DIR SDC COUNT_FILE RTL_FILES..

lassign $argv level output_dir sdc_file count_file
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $output_dir
set_thread_count $threads
puts "synth: $level, [llength $rtl_files] files, $threads threads"

# Slow corner cells, RVT first so that it gives the flops
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Macros last: their views are in ns and typical only
set macros [dict get {hhd_slice fakeregfile_128x64 hhd_rollup fakeram_256x64} $level]
read_liberty $lib_dir/$macros.lib

# Technology and cell views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macros.lef

# Barred cells
#   DFFHQx4 has no scan twin, and the flop swap maps DFFHQN to SDFH.
#   Scan flops only come from the swap, clock gates only from the wrapper.
#   The platform's smallest drives crowd the pins of M1.
set_dont_use {
  DFFHQx4_* DFFLQ* DHL* DLL* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Only the cells that SYNTH_CELLS names, for a netlist that must map onto a spare pool
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
  set_dont_use *
  unset_dont_use [concat $::env(SYNTH_CELLS) $macros]
  puts "synth: only [llength $::env(SYNTH_CELLS)] cell patterns free"
}

# Registers as written, for the RTL proof at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources, with the units kept apart for the count by unit only
set by_unit [expr {[info exists ::env(BY_UNIT)] && $::env(BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all
}
read_rtl -top $level $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize
report_results

# A build with the units kept apart only adds its count by unit
if {$by_unit} {
  set units {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string last / $name]
    set unit [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : "(own logic)"}]
    dict incr units $unit
  }
  set groups {}
  dict for {unit count} $units {
    regsub -all {\[[0-9]+\]} $unit {[*]} group
    dict lappend groups $group $count
  }
  set counts [open $count_file a]
  puts $counts ""
  puts $counts "unit (build with units kept) instances cells each total"
  foreach group [lsort [dict keys $groups]] {
    set list [dict get $groups $group]
    set total 0
    foreach count $list {
      incr total $count
    }
    puts $counts [format "%-40s %3d %7d %7d" $group [llength $list] [expr {$total / [llength $list]}] $total]
  }
  puts $counts "all [llength [get_cells *]]"
  close $counts
  puts "synth: counts by unit added to $count_file"
  exit 0
}

write_netlist $output_dir/synth.v

# Reports
report_results > $output_dir/synth_results.txt
report_estimate -path_count 4 > $output_dir/synth_estimate.txt
report_checks -path_count 10 > $output_dir/synth_paths.txt
report_cell_usage > $output_dir/synth_cells.txt

# Count cells by kind and threshold
set kinds {}
set flavours {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[string match DFF* $master]} {
    set kind flop
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer_inverter
  } else {
    set kind logic
  }
  dict incr kinds $kind
  if {$kind ne "macro"} {
    dict incr flavours [lindex [split $master _] end]
  }
}
set total [llength [get_cells *]]
set counts [open $count_file w]
puts $counts "level $level cells $total"
puts $counts ""
puts $counts "kind cells"
foreach kind [lsort [dict keys $kinds]] {
  puts $counts [format "%-28s %7d" $kind [dict get $kinds $kind]]
}
puts $counts ""
puts $counts "threshold cells share"
set standard 0
foreach count [dict values $flavours] {
  incr standard $count
}
foreach flavour [lsort [dict keys $flavours]] {
  set count [dict get $flavours $flavour]
  puts $counts [format "%-28s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $standard}]]
}
close $counts
puts "synth: counts in $count_file"
