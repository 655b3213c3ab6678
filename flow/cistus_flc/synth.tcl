# Synthesis of the top level, with the slice as a hardened block

source $::env(SCRIPTS_DIR)/synth.tcl

# The slang front end gives a black box the localparams and genvars of its
# RTL as instance parameters, which no netlist reader downstream accepts and
# which the hardened view does not have. Drop them and write the netlist again.
set slice_cells [tee -q -s result.string dump t:cistus_slice]
set slice_parameters {}
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $slice_cells] {
  dict set slice_parameters $name 1
}
foreach name [dict keys $slice_parameters] {
  setparam -unset $name t:cistus_slice
}
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
