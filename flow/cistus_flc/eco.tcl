# Clock, timing and load ECO on the routed top, with sign-off's parasitics
#   ECO_ODB     routed database (6_final.odb of the base flow)
#   ECO_SPEF    folder with sign-off's slow_1p08V_125C.spef and fast_1p32V_m40C.spef
#   ECO_OUT     database to write (6_1_fill.odb of the eco variant)
#   ECO_SLICE_LIBS  the slice's Liberty views, slow and fast
# The flow tunes the clock branches on estimated wires, which read the long
# branches' repeated Metal5 wires slower than extraction does (run 036:
# slice pins 1.98 ns against 2.4, registers 4.66 against 5.1). Here the
# branch heads beside the clk pin get the delay that extraction asks for,
# the early leaves are brought up to the latest, and the few timing and
# load misses left are repaired, all on the routed database.

source $::env(CISTUS_ROOT)/flow/lib/place.tcl
source $::env(CISTUS_ROOT)/flow/lib/clock.tcl
source $::env(CISTUS_ROOT)/flow/lib/eco.tcl

# Corners and parasitics
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_libs $::env(ECO_SLICE_LIBS)
define_corners slow fast
read_liberty -corner slow ${cell_libs}_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_libs}_slow_1p08V_125C.lib
read_liberty -corner slow [lsearch -inline $slice_libs *slow.lib]
read_liberty -corner fast ${cell_libs}_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_libs}_fast_1p32V_m55C.lib
read_liberty -corner fast [lsearch -inline $slice_libs *fast.lib]
read_db $::env(ECO_ODB)
cistus::rename_port_shadows
source $::env(CISTUS_ROOT)/flow/lib/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set ::clock_tree_built 1
read_sdc $::env(CISTUS_ROOT)/flow/cistus_flc/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -max_slew -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Clock branches
# The goals of flow/cistus_flc/clock.tcl, late arrivals at slow with the 5%
# derate: 2.4 ns at the slice clock pins, 5.1 ns mean at the registers and
# 4.6 ns at the buffer SRAM clock pins. Each head stands at the clk pin.
set derate 1.05
set clock_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [cistus::um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
lassign [cistus::core_box] core_llx core_lly core_urx core_ury
set trunk_x [expr {$core_llx + 12.0}]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] ni {cistus_slice RM_IHPSG13_2P_256x32_c2_bm_bist}} {
    lappend register_pins $pin
  }
}
set sample {}
for {set index 0} {$index < [llength $register_pins]} {incr index 7} {
  lappend sample [lindex $register_pins $index]
}
set slice_pins [lmap slice [cistus::instances_of cistus_slice] {get_pins [$slice getName]/clk}]
set sram_pins {}
foreach sram [cistus::instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  lappend sram_pins [get_pins [$sram getName]/A_CLK] [get_pins [$sram getName]/B_CLK]
}
# Input pin of the first cell of a branch: the last delay cell that
# tune_branch put in front of it (prefix_N), else its first cell
proc cistus::branch_head {prefix first} {
  set block [ord::get_db_block]
  set inst [$block findInst $first]
  for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL"} {incr index} {
    set inst [$block findInst ${prefix}_$index]
  }
  return [lindex [cistus::cell_pins $inst] 0]
}
foreach pin $slice_pins {
  utl::info FLW 981 [format "before: %s late arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
# The slices' own branches reach their pins up to 0.17 ns apart (run 055:
# 2.004, 2.014, 1.871 and 1.839 ns before the ECO), so the early pins get
# delay ahead of their last buffer first, to lie within 0.05 ns.
cistus::delay_early_leaves $slice_pins [expr {0.04 * $derate}] eco_clk_slice_leaf_delay
cistus::tune_branch [cistus::branch_head clk_slice_delay clk_slice_trunk_0] $slice_pins [expr {2.4 * $derate}] 0.03 \
  [expr {$trunk_x + 30.0}] [expr {$port_y + 10.0}] eco_clk_slice_delay
cistus::delay_early_leaves $register_pins [expr {0.45 * $derate}] eco_clk_leaf_delay
cistus::tune_branch [cistus::branch_head clk_trunk_delay clk_trunk_0] $sample [expr {5.1 * $derate}] 0.05 \
  [expr {$trunk_x + 60.0}] [expr {$port_y + 10.0}] eco_clk_trunk_delay
cistus::tune_branch [cistus::branch_head clk_sram_delay clk_sram_trunk_0] $sram_pins [expr {4.6 * $derate}] 0.1 \
  [expr {$trunk_x + 90.0}] [expr {$port_y + 10.0}] eco_clk_sram_delay
foreach pin $slice_pins {
  utl::info FLW 982 [format "after: %s late arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# The port delays follow the mean clock arrival, so the constraints are
# read again with the branches tuned.
read_sdc $::env(CISTUS_ROOT)/flow/cistus_flc/flow.sdc
set_propagated_clock [all_clocks]

# Loads and timing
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
repair_timing -setup -setup_margin 0.03 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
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
utl::info FLW 983 "[dict size $touched] nets rerouted"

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
