# After global placement: shared tie cells, clock gates beside their
# registers, then the scan chains

source $::env(CISTUS_ROOT)/flow/lib/place.tcl
cistus::merge_ties
cistus::place_clock_gates sg13g2_slgcp_1 GCLK

source $::env(CISTUS_ROOT)/flow/cistus_flc/scan.tcl
