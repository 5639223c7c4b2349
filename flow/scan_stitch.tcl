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
  # The port is driven by the buffer that the floorplan put on it, or straight by a tie cell.
  # Feed the buffer's input from the chain, so that the port keeps its one driver; a port on a
  # tie cell moves to the chain's net instead.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tied [$input getNet]
    if {$tied eq "NULL"} { set tied {} }
    $input disconnect
    $input connect $previous
  } else {
    set tied $port_net
    $output disconnect
    $output connect $previous
  }

  # Drop the tie cell that held the port low, once nothing else reads its net
  if {$tied ne {} && [llength [$tied getBTerms]] == 0} {
    set readers 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
        set tied {}
      }
    }
  }
  if {$tied ne {} && $tied ne $port_net && [$tied getName] eq [$output getName]} {
    error "scan_stitch: the old net [$tied getName] still carries the port's name"
  }

  # One driver on the port's net, or the stitch has failed
  set drivers 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  if {$drivers != 1} {
    error "scan_stitch: scan_out\[$chain\] has $drivers drivers after the stitch"
  }
}
puts "scan_stitch: $chains chains linked"
