# Power grid of the top level

# Supply nets, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, TopMetal1 and TopMetal2
# The slices' supply pins are TopMetal1 straps from edge to edge of the
# slice, VSS and VDD in turn. Their pitch is a 24th of the slice pitch, so
# one pattern of top straps, set on the first slice's pins, continues every
# slice's pins across the south strip, the channels and the north band, and
# meets them at the slices' south and north edges. The slices' current then
# comes in from both edges.
source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl
lassign [cistus::core_box] core_llx core_lly core_urx core_ury
set slices [cistus::instances_of cistus_slice]
set slice_pitch [cistus::um [expr {[lindex [[lindex $slices 1] getLocation] 0] - [lindex [[lindex $slices 0] getLocation] 0]}]]
set slice_pins {}
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  if {[$mterm getName] ne "VSS"} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend slice_pins [list [cistus::um [$box xMin]] [cistus::um [$box xMax]]]
      }
    }
  }
}
set slice_pins [lsort -real -index 0 $slice_pins]
lassign [lindex $slice_pins 0] pin_low pin_high
set strap_width [expr {$pin_high - $pin_low}]
set strap_pitch [expr {[lindex $slice_pins 1 0] - $pin_low}]
if {abs($slice_pitch - 24 * $strap_pitch) > 0.001} {
  utl::error FLW 930 "slice pitch $slice_pitch um is not 24 strap pitches of $strap_pitch um"
}
set slice0_x [cistus::um [lindex [[lindex $slices 0] getLocation] 0]]
set strap_offset [expr {fmod($slice0_x + ($pin_low + $pin_high) / 2.0 - $core_llx, $strap_pitch)}]
utl::info FLW 931 "TopMetal1 straps of [format %.2f $strap_width] um every [format %.2f $strap_pitch] um from [format %.2f $strap_offset] um, VSS first"

# TopMetal2 pairs run across the whole die, over the slices too, with the
# first pair on the south edge of the core and the last on the north edge,
# where the supply taps come down. They carry the current along the die.
# Each strap is 16 um wide and VDD and VSS stand 6 um apart, over the kit's
# 5 um for wide lines side by side; TopMetal2 then covers about half of
# the die, below the kit's density limit of 70%.
set pair_width 16.0
set pair_space 6.0
set pair_edge 0.22
set pair_span [expr {$core_ury - $core_lly - 2 * $pair_edge - 2 * $pair_width - $pair_space}]
set pair_count [expr {round($pair_span / 62.0) + 1}]
set pair_pitch [expr {0.01 * floor(100 * $pair_span / ($pair_count - 1))}]
set pair_offset [expr {$pair_edge + $pair_width / 2.0}]
utl::info FLW 932 "$pair_count TopMetal2 pairs every [format %.2f $pair_pitch] um"

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -starts_with GROUND
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $pair_width -spacing $pair_space -pitch $pair_pitch -offset $pair_offset -starts_with GROUND
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Slices
# The TopMetal2 pairs join the slices' TopMetal1 pins by TopVia2 wherever
# they cross.
define_pdn_grid -name slice_grid -macro -cells cistus_slice -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid slice_grid -layers {TopMetal1 TopMetal2}

# Packet buffer SRAMs
# Their supply pins run upright on Metal4, so Metal5 stripes cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
