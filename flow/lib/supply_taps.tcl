# Supply taps: the shapes of a rail on a layer that reach the die's north or south edge

namespace eval cistus {}

# {edge xMin yMin xMax yMax} in database units for each tap of the net
proc cistus::edge_taps {net layer} {
  set die [[ord::get_db_block] getDieArea]
  set taps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      if {[$box yMin] <= [$die yMin]} {
        lappend taps [list south [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend taps [list north [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 1 $taps]
}
