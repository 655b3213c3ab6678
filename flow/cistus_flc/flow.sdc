# cistus_flc, constraints for placement and repair

# Functional constraints with scan_en left free, so that the stitched shift
# paths get hold repair in the same runs.
set cistus_scan_free 1
source $::env(CISTUS_CONSTRAINTS)/cistus_flc_func.sdc

# Scan inputs are repaired for hold against an arrival 0.1 ns earlier than
# their budget. The budget counts from the mean clock arrival, which flat
# timing takes over the slices' registers too, and in run 065 flat timing
# read scan_in[18] into the top 0.035 ns worse at fast than the top's
# sign-off (-0.022 against +0.013 ns).
set clk_scan_data {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_data [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$clk_outside -min -0.1 $clk_scan_data
set_input_delay {*}$pclk_outside -min -0.1 [get_ports {scan_in[19]}]

# The tester changes scan_en only between shift and capture, a whole 40 ns
# shift period ahead of the next edge, so its 3,000 loads across the die
# are given five functional cycles of setup. Their hold check stays at the
# same edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# The pclk registers' scan enable falls under the 7 ns bound between the
# clocks, which counts from the clk input delay. In operation scan_en is
# held low and in shift it is steady for the whole shift, so the flow leaves
# that setup path out. The functional constraints make clk to pclk false,
# so its hold path is untimed as well. scan_en reaches the pclk registers
# 3.4 ns after the pin at slow (run 055d), and the tester's rule on scan_en
# (doc/integration.rst) keeps it steady for 34 ns ahead of every edge.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
