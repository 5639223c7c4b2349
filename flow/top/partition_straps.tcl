# M7 straps over the partitions

# Give each supply one more M7 strap over every partition, half a pitch from each of the die's,
# and join it to the partition's M6 pins. Each supply then has a strap every 2.7 um there, so a
# partition's current runs at most 1.35 um along its M6 pins. The straps end at the partition's
# edges, which keeps the channels' lower layers free of their via stacks, and each is a pin of
# its supply like the die's straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round($strap_width * $dbu / 2)}]
set m7 [[ord::get_db_tech] findLayer M7]
set join_via {}
foreach via [$block getVias] {
  if {[string match "via6_7_288_288_*" [$via getName]]} {
    set join_via $via
  }
}
if {$join_via eq ""} {
  error "partition_straps: no M6 to M7 via array in the grid"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set wire [lindex [$net getSWires] 0]

  # Centres of the die's straps of this supply
  set centres {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    error "partition_straps: $net_name has [llength $centres] M7 straps"
  }
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]

  set straps 0
  set joins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]

    # M6 pins of this supply
    set pins {}
    foreach geometry [[$inst findITerm $net_name] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M6"} {
        lappend pins [list [$rect yMin] [$rect yMax] [$rect xMin] [$rect xMax]]
      }
    }

    foreach centre $centres {
      set x [expr {$centre + $pitch / 2}]
      if {$x - $half_width < [$box xMin] || $x + $half_width > [$box xMax]} continue

      # Joins where the strap crosses a pin; a strap that crosses none is left out
      set crossings {}
      foreach pin_box $pins {
        lassign $pin_box bottom top left right
        if {$x - $half_width >= $left && $x + $half_width <= $right} {
          lappend crossings [expr {($bottom + $top) / 2}]
        }
      }
      if {[llength $crossings] == 0} continue

      odb::dbSBox_create $wire $m7 [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m7 [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]
      $pin setPlacementStatus FIRM
      foreach y $crossings {
        odb::dbSBox_create $wire $join_via $x $y STRIPE
      }
      incr straps
      incr joins [llength $crossings]
    }
  }
  puts "partition_straps: $net_name, $straps straps over the partitions, $joins joins to their M6 pins"
}
