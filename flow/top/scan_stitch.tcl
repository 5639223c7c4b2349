# Top scan chains by location
#   The partitions' chains pass through the top on their own ports. The top's own chains follow
#   theirs: all but the last on clk, in vertical strips of equal count from west to east, and
#   the last on ring_clk. Each chain runs north through the west half of its strip and back south
#   through the east half, in bands of 5.4 um.
#   Move each chain's pins to the south edge below its strip, because in function mode the
#   last flop drives scan_out within the port budget.

source flow/top/pin_slots.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [llength [get_ports scan_in*]]
set top_first [expr {[llength [get_cells u_slice*]] * [llength [get_pins u_slice0/scan_in*]] + \
  [llength [get_pins u_rollup/scan_in*]]}]
set core_chains {}
for {set chain $top_first} {$chain < $chains - 1} {incr chain} {
  lappend core_chains $chain
}
set ring_chain [expr {$chains - 1}]
set chain_limit 400
set band [expr {round(5.4 * $dbu)}]

# Clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Sort the scan flops by clock, the spares apart
set core_flops {}
set ring_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getOrigin] x y
  switch [clock_port $inst] {
    clk {
      if {[string match spare_* [$inst getName]]} {
        lappend spare_flops [list $x $y $inst]
      } else {
        lappend core_flops [list $x $y $inst]
      }
    }
    ring_clk { lappend ring_flops [list $x $y $inst] }
    default { error "scan_stitch: [$inst getName] has no clock from clk or ring_clk" }
  }
}
set length [expr {int(ceil([llength $core_flops] / double([llength $core_chains])))}]
puts "scan_stitch: [llength $core_flops] flops and [llength $spare_flops] spares on clk in [llength $core_chains] chains,\
  [llength $ring_flops] on ring_clk in chain $ring_chain"
if {[llength $ring_flops] > $chain_limit} {
  error "scan_stitch: a chain would hold more than $chain_limit flops"
}

# Order flops as a snake in bands from south to north
proc snake {flops band} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap flop [lsort -integer $direction -index 0 [dict get $rows $row]] {lindex $flop 2}]
  }
  return $order
}

# Link scan_in, the flops and scan_out, and drop the tie that held the output low
proc link_chain {chain order} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # The port keeps the buffer that synthesis put on it, fed now from the chain; a port without
  # one moves to the chain's net
  set output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output getNet]
  set driver {}
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
  if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tied $port_net
    $output disconnect
    $output connect $previous
  }

  # Drop the tie cell that held the port low, once nothing else reads its net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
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
        set tied NULL
      }
    }
  }
  if {$tied ne "NULL" && $tied ne $port_net && [$tied getName] eq [$output getName]} {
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

# Free x on the south edge nearest a centre for two pins a pitch apart, away from every pin
# but those about to move
proc free_south_slot {centre pitch moving} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $moving} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == 0} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  for {set step 0} {$step < 2000} {incr step} {
    set x [expr {$centre + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $pitch}]
    if {$x < 1.0 || $x + $pitch > $width - 1.0} continue
    set clear 1
    foreach other $taken {
      if {$other > $x - $pitch && $other < $x + 2 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  error "scan_stitch: no free place on the south edge near $centre um"
}

# Order a strip north through its west half and back south through its east half
proc loop_order {flops band} {
  set flops [lsort -integer -index 0 $flops]
  set middle [expr {[llength $flops] / 2}]
  set north [snake [lrange $flops 0 [expr {$middle - 1}]] $band]
  set south [lreverse [snake [lrange $flops $middle end] $band]]
  return [concat $north $south]
}

# Pins of a chain below the middle of its flops
set pin_pitch 0.576
set moving {}
foreach chain [concat $core_chains $ring_chain] {
  lappend moving "scan_in\[$chain\]" "scan_out\[$chain\]"
}
proc place_chain_pins {chain flops pitch moving layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 0]}]
  }
  set x [free_south_slot [expr {$sum / [llength $flops] / $dbu}] $pitch $moving]
  place_pin -pin_name "scan_in\[$chain\]" -layer $layer -location [list [clear_of_straps $x] 0] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $layer -location [list [clear_of_straps [expr {$x + $pitch}]] 0] \
    -force_to_die_boundary
  puts [format "scan_stitch: chain %d of %d flops, pins at %.2f um on the south edge" $chain [llength $flops] $x]
}

# Split the clk flops into strips, then link every chain. The spares join the strip whose span
# holds them, and the pins follow the base's flops alone, so that spares move no scan pin.
set core_flops [lsort -integer -index 0 $core_flops]
set strips {}
for {set index 0} {$index < [llength $core_chains]} {incr index} {
  lappend strips [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}
set joined [lrepeat [llength $strips] {}]
foreach spare $spare_flops {
  set index 0
  for {set next 1} {$next < [llength $strips]} {incr next} {
    if {[lindex $spare 0] >= [lindex [lindex $strips $next] 0 0]} {
      set index $next
    }
  }
  lset joined $index end+1 $spare
}
foreach chain $core_chains strip $strips spares $joined {
  if {[llength $strip] + [llength $spares] > $chain_limit} {
    error "scan_stitch: chain $chain would hold more than $chain_limit flops"
  }
  place_chain_pins $chain $strip $pin_pitch $moving $pin_layer_north_south
  link_chain $chain [loop_order [concat $strip $spares] $band]
  puts "scan_stitch: chain $chain takes [llength $spares] spares, [expr {[llength $strip] + [llength $spares]}] flops"
}
place_chain_pins $ring_chain $ring_flops $pin_pitch $moving $pin_layer_north_south
link_chain $ring_chain [loop_order $ring_flops $band]
puts "scan_stitch: chains $core_chains $ring_chain linked"

# Scan pins back at release 1.1's places
source flow/top/released_scan_pins.tcl
