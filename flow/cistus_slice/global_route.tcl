# Before global routing of the slice: its routing settings and antenna
# diodes at the SRAMs' pins

source $::env(CISTUS_ROOT)/flow/cistus_slice/route.tcl

# Every SRAM input pin and every gate that an SRAM drives gets a diode
# beside it (flow/lib/antenna.tcl): the SRAM's own wire to its gates takes
# up to 41% of the antenna limit, which check_antennas does not see
source $::env(CISTUS_ROOT)/flow/lib/antenna.tcl
cistus::macro_pin_diodes RM_IHPSG13_2P_256x32_c2_bm_bist macro_antenna
global_connect
detailed_placement
check_placement
