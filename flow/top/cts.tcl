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
clock_tree_synthesis -max_skew $tree_max_skew
report_cts -out_file $reports/3_cts_tree.txt
detailed_placement

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_stage cts "tree built"
report_tree_latency

# Setup at the slow corner
puts "cts: setup repair"
free_roll_up_relays
repair_design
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
