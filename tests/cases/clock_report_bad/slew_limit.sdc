# Functional constraints of the slice with a clock-path slew limit that no tree meets

source constraints/cistus_slice_func.sdc

set_max_transition -clock_path 0.05 [get_clocks clk]
