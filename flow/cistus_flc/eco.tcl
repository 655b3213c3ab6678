# ECO on the routed top: delay for the earliest clock leaves, then an incremental route
#   ECO_DB       routed database (6_final.odb or 5_route.odb)
#   ECO_OUT      database to write
#   ECO_LIBS     Liberty files of the slow corner, slice views included

source $::env(CISTUS_ROOT)/flow/lib/clock.tcl
source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CISTUS_ROOT)/flow/cistus_flc/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Early clock leaves
# The flat skew counts the top's registers and the slices' together. The
# slices' registers lie in the middle of the top's spread, so the top's
# earliest registers set it. Every leaf whose registers arrive more than
# spread ns before the latest register gets delay cells ahead of its buffer.
set spread [expr {[info exists ::env(ECO_SPREAD)] ? $::env(ECO_SPREAD) : 0.7}]
set derate 1.05
set leaves [dict create]
set latest 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {cistus_slice RM_IHPSG13_2P_256x32_c2_bm_bist}} continue
  set late [get_property $pin arrival_max_rise]
  set latest [expr {max($latest, $late)}]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [list $pin $late]
}
set goal [expr {$latest - $spread * $derate}]
set changed {}
set index 0
dict for {leaf members} $leaves {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  if {$sum / [llength $members] >= $goal} continue
  set inst [$block findInst $leaf]
  set head [$inst findITerm A]
  if {$head eq "NULL"} continue
  lassign [cistus::center $inst] x y
  cistus::tune_branch $head [lmap member $members {lindex $member 0}] [expr {$goal + 0.05 * $derate}] \
    [expr {0.05 * $derate}] [cistus::um $x] [cistus::um $y] eco_clock_delay_$index
  lappend changed $inst
  incr index
}
utl::info FLW 980 [format "%d early clock leaves delayed, latest register %.3f ns late, goal %.3f ns" \
  [llength $changed] $latest $goal]

# Legalize the new cells with everything else held in place
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# The slice margins are blocked as the floorplan now blocks them, so that
# the detailed router takes the wires that ran through them out again.
cistus::block_macro_margins cistus_slice {Metal1 Metal2 Metal3 Metal4 Metal5}

# Incremental route of the nets that the new cells cut
# The same layers and adjustments as the flow's global route (route.tcl,
# whose antenna cells are already in place)
source $::env(CISTUS_ROOT)/flow/lib/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
