# Pin slots on the north and south edges

# Move an x off the M7 straps. Each strap meets the edge rail with a stack of vias, whose M5
# landing would stand too close to an M5 pin beside it.
proc clear_of_straps {x} {
  global strap_pitch strap_width strap_pair_step
  set first [expr {$strap_pitch * 3 / 4.0 - $strap_pair_step}]
  set centres {}
  foreach start [list $first [expr {$first + $strap_pair_step}]] {
    set base [expr {$start + floor(($x - $start) / $strap_pitch) * $strap_pitch}]
    lappend centres $base [expr {$base + $strap_pitch}]
  }
  set keep [expr {$strap_width / 2.0 + 0.15}]
  foreach centre $centres {
    if {abs($x - $centre) < $keep} {
      return [expr {$x < $centre ? $centre - $keep : $centre + $keep}]
    }
  }
  return $x
}
