# Joins the top's TopMetal1 straps to the slices' supply pins

# The grid builder ends the top's straps a few um short of each slice, and
# trims the ones that end on a TopMetal2 strap of their own net further, so
# none would touch the slice's pins, which run to the slice's south and
# north edges. Each strap that lies on a pin of its own net is continued to
# the slice's edge, where it meets the pin. Every pin must be met at both
# edges.
source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set reach [expr {int(20.0 * [cistus::dbu])}]
set joins 0
foreach slice [cistus::instances_of cistus_slice] {
  if {[$slice getOrient] ne "R0"} {
    utl::error FLW 940 "[$slice getName] is not at R0"
  }
  lassign [$slice getLocation] slice_x slice_y
  set slice_box [$slice getBBox]
  set slice_low [$slice_box yMin]
  set slice_high [$slice_box yMax]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} { continue }
    set straps {}
    foreach wire [$net getSWires] {
      foreach sbox [$wire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set extension [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer || [$box getDY] <= [$box getDX]} { continue }
        set pin_low [expr {$slice_x + [$box xMin]}]
        set pin_high [expr {$slice_x + [$box xMax]}]
        set south 0
        set north 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 != $pin_low || $x1 != $pin_high} { continue }
          if {$y1 <= $slice_low && $y1 >= $slice_low - $reach} {
            if {$y1 < $slice_low} {
              odb::dbSBox_create $extension $layer $x0 $y1 $x1 $slice_low STRIPE
            }
            set south 1
          }
          if {$y0 >= $slice_high && $y0 <= $slice_high + $reach} {
            if {$y0 > $slice_high} {
              odb::dbSBox_create $extension $layer $x0 $slice_high $x1 $y0 STRIPE
            }
            set north 1
          }
        }
        if {!$south || !$north} {
          utl::error FLW 941 "[$slice getName] [$net getName] pin at x [cistus::um $pin_low] um has no top strap at its [expr {$south ? "north" : "south"}] edge"
        }
        incr joins 2
      }
    }
  }
}
utl::info FLW 942 "$joins TopMetal1 joins between the top's straps and the slices' supply pins"

# Supply taps
source $::env(CISTUS_ROOT)/flow/cistus_flc/pdn_taps.tcl
