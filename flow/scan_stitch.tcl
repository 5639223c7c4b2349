# Scan chains by location

# Split the scan flops into one chain per scan_in port, in vertical strips of equal count from
# west to east, and run each strip as a snake in bands of 5.4 um from south to north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [llength [get_ports scan_in*]]
set band [expr {round(5.4 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getOrigin] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
puts "scan_stitch: [llength $flops] flops in $chains chains of at most $length"
if {$length > 400} {
  puts "scan_stitch: WARNING chains of $length flops exceed 400, which needs [expr {int(ceil([llength $flops] / 400.0))}] scan_in ports"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  # Order the strip
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set rows {}
  foreach flop $strip {
    lassign $flop x y inst
    dict lappend rows [expr {$y / $band}] $flop
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap flop [lsort -integer $direction -index 0 [dict get $rows $row]] {lindex $flop 2}]
  }

  # Link scan_in, the flops and scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous

  # Drop the tie cell that held the port low
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}
puts "scan_stitch: $chains chains linked"
