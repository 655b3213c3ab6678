# Antenna diodes at macro pins
#
# The slice's abstract carries no antenna values, and an SRAM's states only
# its pins' own metal, so check_antennas sees neither the gates behind a
# macro input nor the wire inside a macro up to them, nor the wire that a
# macro output adds to the gates it drives. The kit's antenna rule counts a
# diode or a driver only from the metal that joins it to the gate, so a
# diode helps where it joins the net near the gate, on a low layer.
#
# cistus::macro_pin_diodes gives every input pin of the named macros, and
# every standard-cell input that one of their outputs drives, an
# sg13g2_antennanp of its own within reach um on the same net: a pin's
# diode stands offset um outside the macro edge nearest the pin, in line
# with the pin, and a gate's diode 2 um east of the gate. Pins whose net a
# tie cell drives are left out, since the tie's diffusion joins the net
# beside them. Load, timing and placement repairs split nets after the
# diodes are placed (a hold buffer in front of a slice pin leaves the diode
# on the buffer's input net), so the ECO calls this again after each of its
# repairs, and it adds only the diodes that are missing. Returns the number
# added; with check set, adds none and returns the number missing.

source [file join [file dirname [info script]] clock.tcl]

proc cistus::pin_box_center {iterm} {
  set box [$iterm getBBox]
  return [list [cistus::um [expr {([$box xMin] + [$box xMax]) / 2}]] [cistus::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# An sg13g2_antennanp on net within reach um of the point (x, y in um)
proc cistus::diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [cistus::center $inst] cx cy
    set dx [expr {[cistus::um $cx] - $x}]
    set dy [expr {[cistus::um $cy] - $y}]
    if {hypot($dx, $dy) <= $reach} {
      return 1
    }
  }
  return 0
}

proc cistus::tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Place for a pin's diode: offset um outside the macro edge nearest the pin
proc cistus::outside_pin {macro x y offset} {
  lassign [cistus::inst_box $macro] llx lly urx ury
  set distances [list [expr {$x - $llx}] west [expr {$urx - $x}] east [expr {$y - $lly}] south [expr {$ury - $y}] north]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  switch $edge {
    west { return [list [expr {$llx - $offset}] $y] }
    east { return [list [expr {$urx + $offset}] $y] }
    south { return [list $x [expr {$lly - $offset}]] }
    north { return [list $x [expr {$ury + $offset}]] }
  }
}

proc cistus::macro_pin_diodes {masters prefix {check 0} {reach 20.0} {offset 8.0}} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  set added 0
  set missing {}
  foreach master $masters {
    foreach macro [cistus::instances_of $master] {
      foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [cistus::tie_driven $net]} continue
        set places {}
        if {[$pin isInputSignal]} {
          lassign [cistus::pin_box_center $pin] x y
          if {![cistus::diode_near $net $x $y $reach]} {
            lappend places [cistus::outside_pin $macro $x $y $offset]
            lappend missing "[$macro getName]/[[$pin getMTerm] getName]"
          }
        } elseif {[$pin isOutputSignal]} {
          foreach load [$net getITerms] {
            if {$load eq $pin || ![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $diode} continue
            lassign [cistus::center $inst] cx cy
            set x [cistus::um $cx]
            set y [cistus::um $cy]
            if {![cistus::diode_near $net $x $y $reach]} {
              lappend places [list [expr {$x + 2.0}] $y]
              lappend missing "[$inst getName]/[[$load getMTerm] getName]"
            }
          }
        }
        if {$check} continue
        foreach place $places {
          while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
          }
          set inst [odb::dbInst_create $block $diode ${prefix}_$index]
          cistus::move_to $inst {*}$place
          [$inst findITerm A] connect $net
          incr added
        }
      }
    }
  }
  if {$check} {
    if {[llength $missing]} {
      utl::warn FLW 971 "[llength $missing] macro pins or gates without a diode within $reach um: [lrange $missing 0 9]"
    }
    return [llength $missing]
  }
  utl::info FLW 970 "$added antenna diodes added at the pins of [join $masters {, }] and the gates they drive"
  return $added
}
