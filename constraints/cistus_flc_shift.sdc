# cistus_flc scan shift mode

# Clocks
set clk_period 40.0
set pclk_period 40.0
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
# The tester holds both controls high for the whole shift, so the chains
# are timed through the scan inputs and the resets come straight from the
# ports past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {stream_valid stream_data*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set tester_budget 10.0

# clk domain ports and scan chains 0 to 18
set clk_inputs [get_ports {cmp_fail* cmp_mask* cycle_valid cycle_count* stream_ready}]
set clk_outputs [get_ports {stream_valid stream_data*}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $tester_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $tester_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# pclk domain ports and scan chain 19
set pclk_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[19]}]
set pclk_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[19]}]
set_input_delay {*}$pclk_outside -max $tester_budget $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max $tester_budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

# Crossings between clk and pclk
# No chain mixes the clocks, and their trees are built apart, so the
# functional crossings keep the bound that they have in operation: the
# acknowledge, the clk reset state, and the read data held by the handshake.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The request, the pclk reset state, and the address, write data and
# direction held by the handshake, bounded in the same way
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# With the synchronizers bypassed, rst_n also reaches the first stage of
# the pclk side's synchronizer of the clk reset state, which no clk input
# delay and 7 ns bound between the clocks can meet. Each raw reset is
# therefore bounded on its own, as in operation, and not hold-checked.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
