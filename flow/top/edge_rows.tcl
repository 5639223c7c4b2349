# Rows along the die's north and south edges
#
# A row on the die's edge puts its outer rail, the ends of the straps over that rail and their
# via stacks across the edge, and its cells' own rails 9 nm past it. The block abuts its
# neighbours, so nothing may leave the die. The two edge rows serve global placement, which
# then matches the floorplan's, and go before the first legalisation, which moves their cells
# one row in. Their taps go with them, and the supply shapes that cross the edge: the edge rails
# and the via stacks on them. The straps and their pins end at the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [$die yMin]
set die_top [$die yMax]

proc crosses_edge {box} {
  global die_bottom die_top
  return [expr {[$box yMin] < $die_bottom || [$box yMax] > $die_top}]
}

# Rows
set edge_bands {}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $die_bottom || [$box yMax] == $die_top} {
    lappend edge_bands [list [$box yMin] [$box yMax]]
    odb::dbRow_destroy $row
    incr rows
  }
}

# Taps in them
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set y [[$inst getBBox] yMin]
  foreach band $edge_bands {
    if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
      odb::dbInst_destroy $inst
      incr taps
      break
    }
  }
}

# Supply shapes: edge rails and via stacks go, straps end at the edge
set removed 0
set cut 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![crosses_edge $box]} continue
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer eq "M7" && [$box getDY] > 4 * [$box getDX]} {
        set shape [$box getWireShapeType]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [expr {max([$box yMin], $die_bottom)}]
        set y1 [expr {min([$box yMax], $die_top)}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] $x0 $y0 $x1 $y1 $shape
        incr cut
      } else {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  # Pins
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set boxes [$pin getBoxes]
      set across 0
      foreach box $boxes {
        if {[crosses_edge $box]} {
          set across 1
        }
      }
      if {!$across} continue
      set shapes {}
      foreach box $boxes {
        lappend shapes [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], $die_bottom)}] \
          [$box xMax] [expr {min([$box yMax], $die_top)}] [$box getDY] [$box getDX]]
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 dy dx
        if {[$layer getName] ne "M7" || $dy <= 4 * $dx} continue
        set new_pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $new_pin $layer $x0 $y0 $x1 $y1
        $new_pin setPlacementStatus $status
      }
    }
  }
}
puts "edge_rows: $rows edge rows and their $taps taps taken out, $removed supply shapes across the edge removed, $cut straps cut at the edge"
