# Power grid of the slice

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The TopMetal1 straps are the slice's supply pins, VSS and VDD in turn every
# 30.7 um. They repeat every 61.4 um, a 24th of the slice pitch at the top
# (slice and channel, 1473.6 um), so the top's own straps continue them in
# the south strip and the north band, and they run to the slice's edges,
# where those straps meet them. At the top the slices' current runs on them
# from both edges towards the middle of the slice, hence 10 um. The via
# stacks down to the rows stay 6 cuts wide, so that the wide straps block no
# more of Metal2 to Metal5 than the former 3.2 um straps. The pin gaps have
# no rows, so a strap over a gap drops no via stack into the pin channels.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 61.4 -offset 28.4 -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6

# SRAMs
# Their supply pins run upright on Metal4 (VDD!, VDDARRAY!, VSS!), so Metal5
# straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
