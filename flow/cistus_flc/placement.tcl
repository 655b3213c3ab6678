# After global placement: shared tie cells, clock gates beside their
# registers, then the scan chains

source $::env(CISTUS_ROOT)/flow/lib/place.tcl
cistus::merge_ties

# A gate over many registers spread along the die gets a deep subtree, and
# its own clock then arrives up to 2 ns before its registers'. The stream
# output gate, whose enable comes from stream_ready, missed its setup by
# 0.75 ns so (run 045), so gates are split to 16 registers each.
cistus::split_clock_gates sg13g2_slgcp_1 GCLK 16
cistus::place_clock_gates sg13g2_slgcp_1 GCLK

source $::env(CISTUS_ROOT)/flow/cistus_flc/scan.tcl

