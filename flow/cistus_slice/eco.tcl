# Timing and load ECO on the routed slice, with sign-off's parasitics
#   ECO_ODB     routed database (6_final.odb of the base flow)
#   ECO_SPEF    folder with sign-off's slow_1p08V_125C.spef and fast_1p32V_m40C.spef
#   ECO_OUT     database to write (6_1_fill.odb of the eco variant)
# The few misses left after routing (the SRAM read addresses against the
# early SRAM clock, and an SRAM read-out pin over its load limit) are mended
# here on the routed database, since another full route costs 20 minutes.

source $::env(CISTUS_ROOT)/flow/lib/place.tcl
source $::env(CISTUS_ROOT)/flow/lib/eco.tcl

# Corners and parasitics
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow ${cell_libs}_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_libs}_slow_1p08V_125C.lib
read_liberty -corner fast ${cell_libs}_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_libs}_fast_1p32V_m55C.lib
read_db $::env(ECO_ODB)
source $::env(CISTUS_ROOT)/flow/cistus_slice/route.tcl
set ::clock_tree_built 1
read_sdc $::env(CISTUS_ROOT)/constraints/cistus_slice_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -violators

# Cells as routed, to find the nets that the edits touch
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

cistus::buffer_loaded_outputs RM_IHPSG13_2P_256x32_c2_bm_bist 64 0.85 sg13g2_buf_4
# Placement estimates for every net, and sign-off's parasitics again for the
# routed ones, so that the nets that the repairs make or change get wires of
# their own; without them the repairs sized new drivers for no wire (a
# sg13g2_buf_1 on 1.4 mm in the slice, run 055). The estimates come after
# the buffers above, since insert_buffer stops once they are set.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
repair_design -cap_margin 15
# Extraction after the ECO's own reroute read the read-address paths up to
# 0.14 ns worse than the ECO did from the parasitics before it (run 048),
# and 0.145 ns worse in run 055.
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are rerouted
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that extraction found open are routed again too
foreach name [split [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}]] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 965 "open net $name not found"
  }
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 960 "[dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
# Antennas with a 20% margin, since sign-off's antenna check read a Metal2
# net at a ratio of 219 that this repair had passed (run 055), and again
# after each reroute, up to three rounds
for {set round 0} {$round < 3 && [repair_antennas -ratio_margin 20]} {incr round} {
  detailed_route -droute_end_iter 64 -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
