# A copy of the top with a slice out of its row spacing, a TopMetal2 wire
# too close to a strap and supply taps that the chip cannot reach, for
# check_layout

read_db $::env(BAD_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

# The easternmost slice moved east, leaving a 40 um channel beside it
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cistus_slice"} { lappend slices [list [[$inst getBBox] xMin] $inst] }
}
set slices [lsort -integer -index 0 $slices]
set west [lindex $slices 2 1]
set east [lindex $slices 3 1]
set shift [expr {[[$west getBBox] xMax] + 40 * $dbu - [[$east getBBox] xMin]}]
$east setPlacementStatus PLACED
$east setLocation [expr {[lindex [$east getLocation] 0] + $shift}] [lindex [$east getLocation] 1]
$east setPlacementStatus FIRM

# A 2 um TopMetal2 wire 3 um from the lowest wide strap, running 200 um beside it
set lowest ""
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box getDY] <= 5 * $dbu || [$box getDX] < 300 * $dbu} continue
      if {$lowest eq "" || [$box yMin] < [lindex $lowest 1]} {
        set lowest [list $net [$box yMin] [$box yMax] [$box xMin]]
      }
    }
  }
}
lassign $lowest net bottom top left
set low [expr {$bottom - 5 * $dbu}]
set high [expr {$bottom - 3 * $dbu}]
if {$low < [[$block getDieArea] yMin]} {
  set low [expr {$top + 3 * $dbu}]
  set high [expr {$top + 5 * $dbu}]
}
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer [expr {$left + 100 * $dbu}] $low [expr {$left + 300 * $dbu}] $high STRIPE

# Taps out of reach
# On the south edge the outer strap is closed again over the gaps through
# which the inner rail's taps pass; on the north edge the inner rail loses
# its taps.
source $::env(CISTUS_ROOT)/flow/lib/supply_taps.tcl
set die [$block getDieArea]
foreach edge {south north} {
  set outermost ""
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] < 300 * $dbu} continue
        set distance [expr {$edge eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
        if {$outermost eq "" || $distance < [lindex $outermost 0]} {
          set outermost [list $distance $rail [$box yMin] [$box yMax]]
        }
      }
    }
  }
  lassign $outermost distance outer bottom top
  set inner [expr {$outer eq "VDD" ? "VSS" : "VDD"}]
  foreach tap [cistus::edge_taps [$block findNet $inner] $layer] {
    lassign $tap side x0 y0 x1 y1
    if {$side ne $edge} continue
    if {$edge eq "south"} {
      set swire [odb::dbSWire_create [$block findNet $outer] ROUTED]
      odb::dbSBox_create $swire $layer [expr {$x0 - 10 * $dbu}] $bottom [expr {$x1 + 10 * $dbu}] $top STRIPE
    } else {
      foreach swire [[$block findNet $inner] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMax] == $y1} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }
}

write_db $::env(BAD_ODB)
