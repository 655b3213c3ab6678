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
# TopMetal2 pairs run across the whole die, over the slices too, with the
# first pair on the south edge of the core and the last on the north edge,
# where the supply taps come down. Each strap is 10 um wide, so VDD and VSS
# stand 6 um apart, over the kit's 5 um for wide lines side by side.
source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl
lassign [cistus::core_box] core_llx core_lly core_urx core_ury
set pair_span [expr {$core_ury - $core_lly - 2 * 10.0 - 6.0 - 2 * 2.0}]
set pair_count [expr {round($pair_span / 60.0) + 1}]
set pair_pitch [expr {0.01 * floor(100 * $pair_span / ($pair_count - 1))}]

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 10.0 -spacing 6.0 -pitch $pair_pitch -offset 7.0
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Slices
# A slice brings its own grid up to TopMetal1 straps, which the TopMetal2
# pairs join by TopVia2.
define_pdn_grid -name slice_grid -macro -cells cistus_slice -grid_over_pg_pins
add_pdn_connect -grid slice_grid -layers {TopMetal1 TopMetal2}

# Packet buffer SRAMs
# Their supply pins run upright on Metal4, so Metal5 stripes cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
