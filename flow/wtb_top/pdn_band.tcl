# The distributor band, between the partitions' north edge and the SRAM row, carries the top's
# densest signal routing. The core grid drops an M2-to-M5 via stack on every rail under each
# M5 strap, 0.54 um apart, and at the grid's 2.7 um pitch these stacks took a quarter of the
# router's markers in the band (run top-route-13: 3,033 of 11,159, mostly M3 spacing and M3 and
# M4 shorts). In the band every second strap pair stops at its edges, so that each net has an
# M5 strap every 5.4 um there, as in the partition, and the band's M3 and M4 lose half the
# stacks. Above the band, where the SRAM pin channels need a strap of each net every 6 um, the
# grid stays as pdngen built it.
#
# Sourced ahead of detailed routing (PRE_DETAIL_ROUTE_TCL), once the global route stands; it
# serves any database of this floorplan.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch [expr {round(2.7 * $dbu)}]
set m5 [[$block getTech] findLayer M5]

# the band: from the highest partition top to the lowest SRAM edge, less the SRAM grid's halo
set band_lo {}
set band_hi {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "wtb_chan"} {
    if {$band_lo eq {} || [$box yMax] > $band_lo} {
      set band_lo [$box yMax]
    }
  } elseif {[string match fakeram_* [$master getName]]} {
    if {$band_hi eq {} || [$box yMin] < $band_hi} {
      set band_hi [$box yMin]
    }
  }
}
if {$band_lo eq {} || $band_hi eq {} || $band_hi - $band_lo < 20 * $dbu} {
  utl::error FLW 970 "no distributor band between the partitions and the SRAM row ($band_lo, $band_hi)"
}
set band_hi [expr {$band_hi - round(1.0 * $dbu)}]

set cut_straps 0
set cut_shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swires [$net getSWires]
  if {[llength $swires] == 0} {
    utl::error FLW 971 "$net_name has no grid"
  }
  foreach swire $swires {
    # the straps of the odd 2.7 um columns that cross the band
    set spans {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box yMax] <= $band_lo || [$box yMin] >= $band_hi} {
        continue
      }
      if {[expr {([$box xMin] / $pitch) % 2}] == 0} {
        continue
      }
      lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      odb::dbSBox_destroy $box
      incr cut_straps
    }
    # the straps' pieces outside the band; the cut part of each strap by its 2.7 um column
    set cut {}
    foreach span $spans {
      lassign $span x1 y1 x2 y2 shape
      set lo [expr {max($y1, $band_lo)}]
      set hi [expr {min($y2, $band_hi)}]
      if {$lo - $y1 >= $dbu} {
        odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $lo $shape
      } else {
        set lo $y1
      }
      if {$y2 - $hi >= $dbu} {
        odb::dbSBox_create $swire $m5 $x1 $hi $x2 $y2 $shape
      } else {
        set hi $y2
      }
      dict lappend cut [expr {$x1 / $pitch}] [list $x1 $lo $x2 $hi]
    }
    # the via stacks (M2 to M6) and M3 and M4 patches under the cut parts
    foreach box [$swire getWires] {
      if {[$box xMax] - [$box xMin] > $dbu} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set column [expr {$cx / $pitch}]
      if {![dict exists $cut $column]} {
        continue
      }
      set inside 0
      foreach part [dict get $cut $column] {
        lassign $part x1 lo x2 hi
        if {$cx >= $x1 && $cx <= $x2 && $cy >= $lo && $cy <= $hi} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      odb::dbSBox_destroy $box
      incr cut_shapes
    }
  }
}
utl::info FLW 972 "band y [expr {$band_lo / double($dbu)}] to [expr {$band_hi / double($dbu)}] um: $cut_straps M5 strap pieces cut, $cut_shapes via and patch shapes under them removed"
