# Margin check

set level $::env(LEVEL)
set build build/$level
set scratch build/checks/margins/$level
source flow/platform.tcl

if {![file exists $build/2_place.odb]} {
  puts "check_margins: FAIL, no placed database $build/2_place.odb"
  exit 1
}
read_db $build/2_place.odb
read_sdc constraints/$level.func.sdc

# Pick a net that synthesis numbered
set numbered {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^_[0-9]+_$} [$net getName]]} {
    set numbered [$net getName]
    break
  }
}

# Cases: the level's own margins, one good margin and bad ones, each with the verdict it must get
set limit {[expr {$clk_period - 100}]}
set cases [list \
  level flow/$level pass {} \
  register $scratch/register pass "set_max_delay $limit -to \[get_pins {write_mask*/D}\]" \
  missing_net $scratch/missing_net fail "set_max_delay $limit -through \[get_nets {no_such_net}\]" \
  one_pattern_missing $scratch/one_pattern_missing fail \
    "set_max_delay $limit -to \[get_pins {write_mask*/D no_such_register*/D}\]" \
  quiet_empty $scratch/quiet_empty fail "set_max_delay $limit -through \[get_nets -quiet {no_such_net}\]" \
  numbered_net $scratch/numbered_net fail "set_max_delay $limit -through \[get_nets {$numbered}\]"]

set failed 0
foreach {name folder expected text} $cases {
  if {$text ne ""} {
    file mkdir $folder
    set file [open $folder/margin.sdc w]
    puts $file $text
    close $file
  }
  if {[llength [glob -nocomplain $folder/margin*.sdc]] == 0} {
    puts "check_margins: $name: FAIL, no margin file in $folder"
    incr failed
    continue
  }
  set ::env(MARGIN_DIR) $folder
  set verdict [expr {[catch {source flow/margin.tcl} message] ? "fail" : "pass"}]
  if {$verdict eq $expected} {
    puts "check_margins: $name: PASS, margin check gave $verdict as it should"
  } else {
    puts "check_margins: $name: FAIL, margin check gave $verdict where it should $expected"
    incr failed
  }
  if {$verdict eq "fail"} {
    puts "check_margins:   $message"
  }
}
unset ::env(MARGIN_DIR)

# Summary
if {$failed} {
  puts "check_margins: FAIL, $failed of [expr {[llength $cases] / 4}] cases"
  exit 1
}
puts "check_margins: PASS, all [expr {[llength $cases] / 4}] cases"
