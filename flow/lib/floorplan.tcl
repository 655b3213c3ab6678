# Floorplan helpers shared by the slice and the top: objects are found by query

namespace eval cistus {}

proc cistus::dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc cistus::um {value} {
  return [expr {double($value) / [cistus::dbu]}]
}

# Core and die boxes in um, as {llx lly urx ury}
proc cistus::core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [cistus::um [$box xMin]] [cistus::um [$box yMin]] [cistus::um [$box xMax]] [cistus::um [$box yMax]]]
}

proc cistus::die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [cistus::um [$box xMin]] [cistus::um [$box yMin]] [cistus::um [$box xMax]] [cistus::um [$box yMax]]]
}

proc cistus::inst_box {inst} {
  set box [$inst getBBox]
  return [list [cistus::um [$box xMin]] [cistus::um [$box yMin]] [cistus::um [$box xMax]] [cistus::um [$box yMax]]]
}

# Centre of an instance in database units
proc cistus::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Indices in a hierarchical name, one for each level that ends in a number,
# e.g. {2 1} for u_pair2/bank1/u_macro or gen_pair[2].bank_1/u_macro
proc cistus::name_indices {name} {
  set indices {}
  foreach part [split [string map {\\ ""} $name] "./"] {
    if {[regexp {(\d+)\]?$} $part -> index]} {
      lappend indices $index
    }
  }
  return $indices
}

proc cistus::compare_by_indices {a b} {
  set left [cistus::name_indices [$a getName]]
  set right [cistus::name_indices [$b getName]]
  foreach x $left y $right {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return [string compare [$a getName] [$b getName]]
}

# Instances of a master, in the order of the generate indices in their names
proc cistus::instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command cistus::compare_by_indices $found]
}

# Places a macro with the lower left corner of its outline at x y (um) and fixes it
proc cistus::place_macro {inst x y orient} {
  set dbu [cistus::dbu]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set target_x [expr {$grid * round($x * $dbu / $grid)}]
  set target_y [expr {$grid * round($y * $dbu / $grid)}]
  $inst setLocation [expr {$target_x - [$box xMin]}] [expr {$target_y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  utl::info FLW 901 "[$inst getName] at [format {%.2f %.2f} $x $y] $orient"
}

# Places ports in the given order along a die edge, between low and high
# (um): x from west to east on the north and south edges, y from south to
# north on the west and east edges. Pins take the layers in turn, and each
# layer keeps its pins on its own tracks (pitch 0.48 um across vertical
# layers, 0.42 um across horizontal ones). An empty name leaves its place
# free.
proc cistus::place_pin_row {ports edge low high layers {pitch ""}} {
  set upright [expr {$edge in {north south}}]
  if {$pitch eq ""} {
    set pitch [expr {$upright ? 0.48 : 0.42}]
  }
  set die [cistus::die_box]
  set count [llength $ports]
  set per_layer [expr {int(ceil(double($count) / [llength $layers]))}]
  set slots [expr {int(floor(($high - $low) / $pitch))}]
  if {$per_layer > $slots} {
    utl::error FLW 902 "$count pins need $per_layer tracks a layer on the $edge edge, and [format %.2f [expr {$high - $low}]] um hold $slots"
  }
  set start [expr {$pitch * ceil(($low + $high - $pitch * ($slots - 1)) / 2.0 / $pitch)}]
  set edge_position [dict get [list west [lindex $die 0] south [lindex $die 1] east [lindex $die 2] north [lindex $die 3]] $edge]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set slot [expr {($index / [llength $layers]) * $slots / $per_layer}]
    set along [expr {$start + $pitch * $slot}]
    if {$port ne ""} {
      if {$upright} {
        place_pin -pin_name $port -layer $layer -location [list $along $edge_position] -pin_size {0.2 0.8} -force_to_die_boundary
      } else {
        place_pin -pin_name $port -layer $layer -location [list $edge_position $along] -pin_size {0.8 0.2} -force_to_die_boundary
      }
    }
    incr index
  }
  utl::info FLW 903 "[llength [lsearch -all -not -exact $ports {}]] pins on the $edge edge from [format %.2f $start] to [format %.2f $along] um"
}

# Bus bits of a port, least significant first, e.g. [cistus::bits cycle_count]
proc cistus::bits {port} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 904 "no port named $port"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Routing obstructions over the margins that the abstract of each instance
# of master leaves open beside its Metal2 obstruction, on the given layers.
# A hardened block's abstract may block only its core.
proc cistus::block_macro_margins {master layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count 0
  foreach inst [cistus::instances_of $master] {
    set covered_low ""
    set covered_high ""
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "Metal2"} continue
      set covered_low [expr {$covered_low eq "" ? [$obstruction xMin] : min($covered_low, [$obstruction xMin])}]
      set covered_high [expr {$covered_high eq "" ? [$obstruction xMax] : max($covered_high, [$obstruction xMax])}]
    }
    if {$covered_low eq ""} continue
    set box [$inst getBBox]
    set origin [lindex [$inst getLocation] 0]
    foreach layer $layers {
      if {$origin + $covered_low > [$box xMin]} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [expr {$origin + $covered_low}] [$box yMax]
        incr count
      }
      if {$origin + $covered_high < [$box xMax]} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$origin + $covered_high}] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
  }
  utl::info FLW 905 "$count routing obstructions over the margins of $master"
  return $count
}
