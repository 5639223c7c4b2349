# Partition interface geometry
#
# The candidate links run straight across the vertical channels between the slices and the
# roll-up, so both levels place those pins from these numbers. In the top the slices stand
# R0 (slice 0), MY (slice 1), MX (slice 2) and R180 (slice 3), the roll-up R0 between them.

# Slice outline and the channel between the two rows of slices
set slice_die_height 79.92
set middle_channel 10.8

# Candidate pins on the slice's east edge, from the south: cand_valid, cand_data[0..71], cand_credit
set candidate_base 4.32
set candidate_pitch 0.192

# Candidate ports of a slice in that order, or of one slice's link at the roll-up
proc candidate_ports {{slice ""}} {
  set index [expr {$slice eq "" ? "" : "\[$slice\]"}]
  set offset [expr {$slice eq "" ? 0 : 72 * $slice}]
  set names [list "cand_valid$index"]
  for {set bit 0} {$bit < 72} {incr bit} {
    lappend names "cand_data\[[expr {$offset + $bit}]\]"
  }
  lappend names "cand_credit$index"
  return $names
}

# Place one pin on an M4 track of a west or east edge
proc place_edge_pin {port edge y} {
  global dbu block
  set die [$block getDieArea]
  set x [expr {$edge eq "east" ? [$die xMax] / double($dbu) : 0.0}]
  set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  place_pin -pin_name $port -layer M4 -location [list $x $track] -force_to_die_boundary
}
