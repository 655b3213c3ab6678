# A copy of the slice with pins off the plan, for check_layout

read_db $::env(BAD_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc location {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Channel 2's fail pin east of channel 5's, on the south edge
lassign [location {cmp_fail[5]}] x y
place_pin -pin_name {cmp_fail[2]} -layer Metal2 -location [list [expr {$x + 0.48}] [expr {[$die yMin] / double($dbu)}]] -pin_size {0.2 0.8}

# cycle_valid moved to the north edge
lassign [location cycle_valid] x y
place_pin -pin_name cycle_valid -layer Metal2 -location [list $x [expr {[$die yMax] / double($dbu)}]] -pin_size {0.2 0.8}

write_db $::env(BAD_ODB)
