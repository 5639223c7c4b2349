# Top clock tree stage

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/stage_procs.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# Placed design at both corners
read_db $build/2_place.odb
read_sdc $::env(TOP_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Price clock wires as M5, where the trunks run, not by the platform's mean of all layers
set_wire_rc -clock -layer M5

# Move each clock gate to the middle of the registers that it gates. Placement pulls a gate
# toward its enable, which for the bus lanes comes from across the die, and a gate far from its
# registers gets its clock long before them, which the enable then misses.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} continue
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  incr moved
}
detailed_placement
puts "cts: $moved clock gates moved among their registers"

# Trees of both clocks. The tree builder balances the top's registers against the partitions'
# clock pins plus the insertion delay that their views give, so the registers on both sides of
# every partition port see the same edge.
puts "cts: target insertion from the partition views"
report_partition_insertion
puts "cts: building the trees, skew at most $tree_max_skew ps"
# Keep the hold delay cells out of the tree: the builder drove a register 36 um away through
# an HB2xp67 leaf, whose 71.7 ps slew broke the 60 ps clock slew limit at TT
set_dont_use {HB*xp67_ASAP7*}
clock_tree_synthesis -max_skew $tree_max_skew
unset_dont_use {HB*xp67_ASAP7*}
report_cts -out_file $reports/3_cts_tree.txt
detailed_placement

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Put delay cells in front of a clock pin, the best of them at each step, while that brings the
# late arrival plus the insertion behind the pin nearer the target
proc delay_clock_pin {pin_name inside target} {
  global tree_delay_cells pin_delay_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set inst_name [[$iterm getInst] getName]
  while {1} {
    lassign [clock_pin_arrival $pin_name slow] early late
    set offset [expr {$late + $inside - $target}]
    if {$offset >= -$pin_delay_tolerance} return
    set net_name [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set stem [regsub -all {[^A-Za-z0-9]+} $inst_name _]
    set best_cell {}
    set best_error [expr {abs($offset)}]
    foreach cell $tree_delay_cells {
      set trial [insert_buffer -net $net_name -load_pins [get_pins $pin_name] -buffer_cell $cell \
        -location $location -buffer_name ${stem}_clk_trial -net_name ${stem}_clk_trial]
      if {$trial eq ""} {
        error "cts: no delay cell inserted in front of $pin_name"
      }
      estimate_parasitics -placement
      lassign [clock_pin_arrival $pin_name slow] early late
      set error [expr {abs($late + $inside - $target)}]
      remove_buffers [list $trial]
      estimate_parasitics -placement
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    if {$best_cell eq {}} return
    insert_buffer -net $net_name -load_pins [get_pins $pin_name] -buffer_cell $best_cell \
      -location $location -buffer_name ${stem}_clk_delay -net_name ${stem}_clk_delay
    estimate_parasitics -placement
    puts "cts: $best_cell in front of $pin_name"
  }
}

# The top's port registers, at the chip's data ports and facing a partition
set port_registers [top_port_registers]

# Hang each partition's clock pin higher in the tree while that brings the registers inside it
# nearer the mean arrival of the top's port registers at the slow corner. The tree builder
# balanced the pins coarsely, and left the partitions' registers 25 to 45 ps after the top's,
# which used up the -40 ps hold budget of the partition inputs. A step skips an inverter with
# its driver, to keep the polarity.
# The mean of all the top's registers sits about 16 ps before that of its port registers. Against
# it, the port registers' spread in flat timing reached 43.9 ps with release 1.1's partitions.
# The late arrival less the constraints' 5% late derate is the port registers' mean as flat
# timing measures it: 523.8 and 490.4 ps late gave 504.0 and 467.8 ps there.
set late_derate 1.05
set top_mean [expr {[tcl::mathop::+ {*}[lmap clock_pin [dict keys $port_registers] {
  lindex [clock_pin_arrival $clock_pin slow] 1
}]] / $late_derate / [dict size $port_registers]}]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  set inside [view_insertion [$master getName] slow]
  while {1} {
    lassign [clock_pin_arrival "$name/clk" slow] early late
    set offset [expr {$late + $inside - $top_mean}]
    set net [$clock_pin getNet]
    set parent $net
    set inverted 0
    while {1} {
      set driver [$parent getFirstOutput]
      if {$driver eq "NULL"} {
        set parent NULL
        break
      }
      set cell [$driver getInst]
      set cell_type [[$cell getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $cell_type]} {
        set parent NULL
        break
      }
      set parent [[$cell findITerm A] getNet]
      if {[regexp {^(INV|CKINV)} $cell_type]} {
        set inverted [expr {!$inverted}]
      }
      if {!$inverted} break
    }
    if {$parent eq "NULL" || $offset <= 0} break
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    lassign [clock_pin_arrival "$name/clk" slow] early late
    if {abs($late + $inside - $top_mean) >= abs($offset)} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
  }

  # A partition whose registers come before the top's mean gets delay cells in front of its
  # clock pin. The east slices sat 20 ps early in flat timing, which put the port registers'
  # spread past the 40 ps budget.
  delay_clock_pin $name/clk $inside $top_mean
  lassign [clock_pin_arrival "$name/clk" slow] early late
  puts [format "cts: %s clock on %s, registers inside %.1f ps against the top's mean %.1f ps" $name \
    [[$clock_pin getNet] getName] [expr {$late + $inside}] $top_mean]
}
# The top's port registers, those at the chip's data ports and those facing a partition, that
# the tree left far before the others get delay cells: in front of their clock gate where all
# of a gate's port registers are early, else each at its own clock pin. The tree left u_key's
# win_warn register 38 ps before the rest, and the east bus stage's lanes 40 ps early.
# Clock gate above a clock pin, through the tree's buffers and inverters, or none
proc clock_gate_of {clock_pin} {
  set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [get_full_name [sta::db_inst_to_sta $cell]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

proc port_register_arrivals {clock_pins} {
  set arrivals [dict create]
  foreach clock_pin $clock_pins {
    dict set arrivals $clock_pin [lindex [clock_pin_arrival $clock_pin slow] 1]
  }
  return $arrivals
}

set arrivals [port_register_arrivals [dict keys $port_registers]]
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set floor [expr {$port_mean - $tree_max_skew}]
set target [expr {$port_mean - $tree_max_skew / 2.0}]
puts [format "cts: %d top port registers, mean late arrival %.1f ps" [dict size $arrivals] $port_mean]

# Gates whose port registers are early on average
set gated [dict create]
dict for {clock_pin arrival} $arrivals {
  if {$arrival >= $floor} continue
  set gate [clock_gate_of $clock_pin]
  if {$gate ne {}} {
    dict set gated $gate 1
  }
}
dict for {gate unused} $gated {
  set behind [dict filter $arrivals script {clock_pin arrival} {expr {[clock_gate_of $clock_pin] eq $gate}}]
  set gate_mean [expr {[tcl::mathop::+ {*}[dict values $behind]] / [dict size $behind]}]
  if {$gate_mean >= $floor} continue
  set inside [expr {$gate_mean - [lindex [clock_pin_arrival $gate/CLK slow] 1]}]
  puts [format "cts: %s gates %d port registers at %.1f ps on average" $gate [dict size $behind] $gate_mean]
  delay_clock_pin $gate/CLK $inside $target
}

# Registers still early, each at its own pin
dict for {clock_pin arrival} [port_register_arrivals [dict keys $arrivals]] {
  if {$arrival < $floor} {
    puts [format "cts: %s at %.1f ps" $clock_pin $arrival]
    delay_clock_pin $clock_pin 0 $target
  }
}

report_stage cts "tree built"
report_tree_latency

source flow/spare_clocks.tcl

# Setup at the slow corner
puts "cts: setup repair"
free_roll_up_relays
# Slew and load with the scan enables free, as at placement: held by case analysis, their
# nets would be left as hold repair and legalisation stretch them
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_repair_margin

# Hold at both corners, with the scan enables free so that the chains' shift paths are
# repaired too. Read the budgets again first, since repair moves the mean arrival a little.
read_sdc $::env(TOP_SDC)
puts "cts: hold repair, margin $hold_repair_margin ps"
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_repair_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose

# Timing after repair
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_stage cts "repaired"
report_tree_latency

# Save
write_db $build/3_cts.odb
write_def $build/3_cts.def
report_stage_files 3_cts
puts "cts: wrote $build/3_cts.odb and $build/3_cts.def"
