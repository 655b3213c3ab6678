# cistus_slice, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 7.299 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift
if {![info exists cistus_scan_free]} {
  # scan_en is low in operation. The flow's own SDC leaves it free, so that
  # placement and repair also see the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]
set scan_budget [expr {0.25 * 7.299}]

# Compare inputs and cycle count from the formatters
set_input_delay {*}$outside -max 3.5 [get_ports {cmp_fail[*] cmp_mask[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmp_fail[*] cmp_mask[*]}]
set_input_delay {*}$outside -max 4.6 [get_ports {cycle_valid cycle_count[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cycle_valid cycle_count[*]}]

# Record interface to the slice queue
set_input_delay {*}$outside -max 3.0 [get_ports rec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$outside -max 3.0 [get_ports {rec_valid rec_data[*] rec_channel[*] rec_epoch[*] ovf_event[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rec_valid rec_data[*] rec_channel[*] rec_epoch[*] ovf_event[*]}]

# Configuration and reset from the register file
set_input_delay {*}$outside -max 3.0 [get_ports {cfg_channel_enable[*] cfg_parity_inject[*] cfg_flush rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_channel_enable[*] cfg_parity_inject[*] cfg_flush rst_n}]

# Scan
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
