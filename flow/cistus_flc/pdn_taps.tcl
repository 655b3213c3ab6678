# Supply taps of the top on TopMetal2

# The chip's rails come down from the pad ring to three taps per rail on
# each of the north and south edges. At each edge the outer TopMetal2 strap
# of one rail lies between the other rail's strap and the die edge, and
# nothing lies above TopMetal2, so each tap of the inner rail passes through
# a gap cut into the outer strap, 5 um clear of it on both sides (the kit's
# TM2.bR). Every tap is a TopMetal2 shape as wide as a strap, from the die
# edge across its own strap. VDD taps lie 20 um west and VSS taps 20 um
# east of a sixth, a half and five sixths of the die's width.
source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl
source $::env(CISTUS_ROOT)/flow/lib/supply_taps.tcl
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [cistus::dbu]
set die [$block getDieArea]
set clearance [expr {round(5.0 * $dbu)}]
set tap_offset {VDD -20.0 VSS 20.0}

# Outer and inner straps at each edge
set straps {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list $rail [$box yMin] [$box yMax]]
      }
    }
  }
}
set by_low [lsort -integer -index 1 $straps]
set by_high [lsort -integer -decreasing -index 2 $straps]
set edges [dict create \
  south [list [lindex $by_low 0] [lsearch -inline -not -index 0 $by_low [lindex $by_low 0 0]]] \
  north [list [lindex $by_high 0] [lsearch -inline -not -index 0 $by_high [lindex $by_high 0 0]]]]

dict for {edge pair} $edges {
  lassign $pair outer inner
  lassign $outer outer_rail outer_low outer_high
  set outer_net [$block findNet $outer_rail]
  set width [expr {$outer_high - $outer_low}]
  foreach fraction {1 3 5} {
    set center [expr {round(10.0 * $fraction * [cistus::um [$die dx]] / 6.0) / 10.0}]
    foreach rail {VDD VSS} {
      set net [$block findNet $rail]
      set x0 [expr {round(($center + [dict get $tap_offset $rail]) * $dbu) - $width / 2}]
      set x1 [expr {$x0 + $width}]
      set strap [expr {$rail eq $outer_rail ? $outer : $inner}]
      if {$edge eq "south"} {
        set y0 [$die yMin]
        set y1 [lindex $strap 2]
      } else {
        set y0 [lindex $strap 1]
        set y1 [$die yMax]
      }

      # Gap in the outer strap, with the outer rail's vias under it
      if {$rail ne $outer_rail} {
        set gap_low [expr {$x0 - $clearance}]
        set gap_high [expr {$x1 + $clearance}]
        foreach swire [$outer_net getSWires] {
          foreach box [$swire getWires] {
            if {[$box xMax] <= $gap_low || [$box xMin] >= $gap_high} { continue }
            if {[$box yMax] <= $outer_low || [$box yMin] >= $outer_high} { continue }
            if {[$box isVia]} {
              set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
              if {[$via getTopLayer] ne $layer} { continue }
              odb::dbSBox_destroy $box
              continue
            }
            if {[$box getTechLayer] ne $layer} { continue }
            set piece [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            lassign $piece low bottom high top
            if {$low < $gap_low} {
              odb::dbSBox_create $swire $layer $low $bottom $gap_low $top STRIPE
            }
            if {$high > $gap_high} {
              odb::dbSBox_create $swire $layer $gap_high $bottom $high $top STRIPE
            }
          }
        }
      }

      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    }
  }
}

foreach rail {VDD VSS} {
  set taps [cistus::edge_taps [$block findNet $rail] $layer]
  utl::info FLW 945 "$rail taps: [join [lmap tap $taps {format "%s x %.2f-%.2f" [lindex $tap 0] [cistus::um [lindex $tap 1]] [cistus::um [lindex $tap 3]]}] ", "]"
  if {[llength [lsearch -all -index 0 $taps south]] != 3 || [llength [lsearch -all -index 0 $taps north]] != 3} {
    utl::error FLW 946 "$rail has [llength $taps] taps at the die edges, not three on each of north and south"
  }
}
