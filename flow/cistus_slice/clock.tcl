# After the clock tree: port budgets from the built tree, then repair

source $::env(CISTUS_ROOT)/flow/lib/place.tcl

# Port delays count from the mean clock arrival once the tree is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CISTUS_CONSTRAINTS)/cistus_slice_flow.sdc

estimate_parasitics -placement
repair_timing_helper
if {[cistus::remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect
