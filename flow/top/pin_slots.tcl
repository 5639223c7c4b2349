# Pin slots on the north and south edges

# Move an x off the M7 straps. Each strap meets the edge rail with a stack of vias, whose M5
# landing would stand too close to an M5 pin beside it.
proc clear_of_straps {x} {
  global strap_pitch strap_width
  set half_pitch [expr {$strap_pitch / 2.0}]
  set first [expr {$strap_pitch / 4.0}]
  set centre [expr {$first + round(($x - $first) / $half_pitch) * $half_pitch}]
  set keep [expr {$strap_width / 2.0 + 0.15}]
  if {abs($x - $centre) >= $keep} {
    return $x
  }
  expr {$x < $centre ? $centre - $keep : $centre + $keep}
}
