# cistus_flc functional mode

# Clocks
set clk_period 7.299
set pclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The reset bypass is off in operation, so the raw resets reach only their
# synchronizers and the bypass paths are left to the shift mode.
set_case_analysis 0 [get_ports test_mode]
if {![info exists cistus_scan_free]} {
  # Scan shift is off in operation. The flow's own SDC leaves scan_en free,
  # so that placement and repair also see the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {stream_valid stream_data*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set clk_scan_budget [expr {0.25 * $clk_period}]
set pclk_scan_budget [expr {0.25 * $pclk_period}]

# Compare inputs and cycle count
set formatter_inputs [get_ports {cmp_fail* cmp_mask* cycle_valid cycle_count*}]
set_input_delay {*}$clk_outside -max 3.3 $formatter_inputs
set_input_delay {*}$clk_outside -min 0.0 $formatter_inputs

# Stream
set_input_delay {*}$clk_outside -max 3.65 [get_ports stream_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports stream_ready]
set_output_delay {*}$clk_outside -max 3.65 [get_ports {stream_valid stream_data*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {stream_valid stream_data*}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Scan chains, 0 to 18 on clk and 19 on pclk. The enable is timed on clk
# too, for the flow's runs that leave it free.
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[19]}]

# Crossings between clk and pclk
# The clocks are asynchronous. From clk to pclk run the acknowledge and the
# clk domain's reset state, each into a two-flop synchronizer, and the read
# data and error, which stay still while the acknowledge is high. Bounding
# the paths below a clk period lets the words settle before the synchronized
# acknowledge takes them, and a hold check has no meaning here.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# From pclk to clk run the request and the pclk domain's reset state into
# synchronizers, and the address, write data and direction, which stay still
# while the request is high. They are bounded in the same way.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Each reset asserts at any time and reaches only the reset synchronizer of
# its domain, which releases it, so the raw port is bounded like a crossing
# and not hold-checked.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The slices' reset
# A slice's timing view carries no recovery arc from its rst_n pin, and the
# slice meets recovery with rst_n arriving 3.0 ns after its registers' mean
# clock (constraints/cistus_slice_func.sdc), which the top's own registers
# share (doc/spec.rst, Clocking). So the path from the clk reset
# synchronizer to the slices' rst_n pins is held to that budget here; it is
# tighter than the clock relation that the views give. Only that
# synchronizer reaches the pins in operation; it is named by its clock, since
# the SDC writer drops a register whose name holds brackets.
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_slice*/rst_n}]
