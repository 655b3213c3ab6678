# cistus_slice, constraints for the timing views of the routed slice

# Clock only. A driving cell here would be counted into every arc of the
# view, and the top applies its own uncertainty, derates and port drive.
create_clock -name clk -period 7.299 [get_ports clk]
set_propagated_clock [get_clocks clk]
