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
source $::env(CISTUS_ROOT)/flow/lib/antenna.tcl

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
# The incremental global route counts every routed wire as a blockage, so
# an adjustment on top counts those tracks twice. With the base's
# adjustments it overflowed in the north band and ripped up and rerouted
# untouched nets (run 054: 403 nets, one of 1.7 mm to 6.6 mm).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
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
set net_names [lmap net [$block getNets] {$net getName}]
set routed_before [cistus::routed_lengths $net_names]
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
# Cells of the delay chains that delay_early_pins put in front of a slice
# pin, nearest the pin first
proc cistus::pin_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *clk_slice_pin_delay_* [$driver getName]]} break
    lappend chain $driver
    set net [[lindex [cistus::cell_pins $driver] 0] getNet]
  }
  return $chain
}

# Slice pin spread by resizing the cells of the pin delay chains, one swap
# at a time, each the one that narrows the spread most, until it is within
# goal or no swap narrows it by 2 ps. A new inverter pair moves a pin by
# about 0.08 ns, which stepped the spread from 0.047 to 0.055 ns in run 060;
# a resize moves it by 0.01 to 0.03 ns and keeps every wire. Sizes stop at
# 4, and a swap that leaves a slice pin's slew above 0.15 ns is not taken.
proc cistus::trim_pins {pins goal} {
  set families {
    inv {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    buf {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  }
  set spread_of {{pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
  }}
  set spread [apply $spread_of $pins]
  for {set swap 0} {$swap < 16 && $spread > $goal} {incr swap} {
    set best ""
    set best_spread [expr {$spread - 0.002}]
    foreach pin $pins {
      foreach inst [cistus::pin_chain $pin] {
        set name [$inst getName]
        set current [[$inst getMaster] getName]
        set family [expr {[string match sg13g2_inv_* $current] ? "inv" : "buf"}]
        foreach master [dict get $families $family] {
          if {$master eq $current} continue
          replace_cell $name $master
          set trial [apply $spread_of $pins]
          set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
          if {$trial < $best_spread && $slew <= 0.15} {
            set best [list $name $master $current]
            set best_spread $trial
          }
          replace_cell $name $current
        }
      }
    }
    if {$best eq ""} break
    lassign $best name master current
    replace_cell $name $master
    set spread [apply $spread_of $pins]
    utl::info FLW 946 [format "%s: %s for %s, slice pin spread %.3f ns" $name $master $current $spread]
  }
  return $spread
}

foreach pin $slice_pins {
  utl::info FLW 981 [format "before: %s late arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
# The early slice pins get delay straight in front of them, to lie within
# 0.04 ns, before the common head is tuned. A delay cell ahead of a last
# buffer instead moved a load of a 740 um branch net, whose reroute then
# shifted the pin by up to 0.1 ns.
# The heads' delay cells were sized on the flow's estimates, so each head
# is first brought down, where extraction reads it late (run 057: slice pins
# 0.24 ns late), and then up.
cistus::delay_early_pins $slice_pins [expr {0.04 * $derate}] eco_clk_slice_pin_delay
cistus::trim_branch clk_slice_delay $slice_pins [expr {2.4 * $derate}]
cistus::tune_branch [cistus::branch_head clk_slice_delay clk_slice_trunk_0] $slice_pins [expr {2.4 * $derate}] 0.03 \
  [expr {$trunk_x + 30.0}] [expr {$port_y + 10.0}] eco_clk_slice_delay
cistus::delay_early_leaves $register_pins [expr {0.45 * $derate}] eco_clk_leaf_delay
cistus::trim_branch clk_trunk_delay $sample [expr {5.1 * $derate}]
cistus::tune_branch [cistus::branch_head clk_trunk_delay clk_trunk_0] $sample [expr {5.1 * $derate}] 0.05 \
  [expr {$trunk_x + 60.0}] [expr {$port_y + 10.0}] eco_clk_trunk_delay
cistus::trim_branch clk_sram_delay $sram_pins [expr {4.6 * $derate}]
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
repair_design -cap_margin 20 -slew_margin 15
# No pin swaps, here or below: the reroute takes the nets of new, moved and
# resized cells, and a swap is none of these (the slice's ECO left four
# nets open so in run 065's first start). No buffer removal either: its
# first move stopped this repair with GRT-0703 on run 065's database, as
# the rounds' repair did on run 058's.
repair_timing -setup -setup_margin 0.03 -skip_last_gasp -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 0.05
# The repairs and the branch cells split nets at macro pins: diodes where
# a pin or gate lost its own (flow/lib/antenna.tcl). Where slice pins stand
# a micron apart, legalization puts their diodes up to 28 um from the pins
# (run 067's first top), so a diode counts here within 40 um, and the
# check after the ECO fails a pin with none within 80 um.
set antenna_masters {cistus_slice RM_IHPSG13_2P_256x32_c2_bm_bist}
set antenna_reach 40.0
cistus::macro_pin_diodes $antenna_masters eco_antenna 0 $antenna_reach
cistus::legalize_new $before
check_placement -verbose

# Rerouting
set touched [cistus::unroute_touched $before]
cistus::route_eco
cistus::report_eco_detours $routed_before $touched

# Slice clock pins, loads and slews on extraction
# The branch heads were tuned on the base's extraction, with estimates for
# the nets that the ECO made, and the reroute then moved the slice pins by
# up to 0.11 ns (run 055d: 2.514 ns mean). The reroute also lengthens nets
# after the load and slew repair above: in run 058 a repair buffer's net
# read 336 fF and a merge register's 322 fF against 300, and a buffer SRAM
# B_MEN pin 0.602 ns against 0.595. The routed database is extracted here;
# the early slices get delay ahead of their last buffer, the head's first
# delay cell is resized, or one added, until the mean lies within 0.02 ns of
# the goal, and loads, slews and timing are repaired on the extraction,
# loads and slews with a 10% margin. The setup repair above, on the base's
# extraction with estimates for the nets that it made, read -0.151 ns where
# sign-off then read -0.852 ns (run 058). Only the nets of the changed cells
# are rerouted, and the round repeats on the new extraction, up to
# last_round, which changes nothing. The fast corner keeps the base's
# extraction, with estimates for the nets that the ECO made.
set slice_goal [expr {2.4 * $derate}]
set extracted $::env(ECO_OUT).rcx
set round 0
# Run 065's rounds read -0.123, -0.043, -0.058 and +0.010 ns, and sign-off
# then read -0.002 ns (cycle_count[14] into u_slice0): the ECO's extraction
# can read setup 0.012 ns better than sign-off's, so setup is repaired on it
# below 0.02 ns, and a fifth round measures the fourth's repair.
set setup_goal 0.02
set last_round 4
while 1 {
  write_db $extracted.odb
  exec env EXTRACT_ODB=$extracted.odb EXTRACT_SPEF=$extracted.spef \
    EXTRACT_TECH_LEF=$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef EXTRACT_CAP_SCALE=1.12 \
    openroad -no_splash -threads 1 -exit $::env(CISTUS_ROOT)/flow/lib/extract.tcl >$extracted.log 2>@1
  estimate_parasitics -placement
  read_spef -corner slow $extracted.spef
  read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
  set arrivals [lmap pin $slice_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / 4.0}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  utl::info FLW 993 [format "extracted round %d: slice clock pins %s ns late, mean %.3f ns (goal %.3f), spread %.3f ns" \
    $round [join [lmap value $arrivals {format %.3f $value}] ", "] $mean $slice_goal $spread]
  report_check_types -max_capacitance -max_slew -max_fanout -violators
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  utl::info FLW 996 [format "extracted round %d: worst setup slack %.3f ns (TNS %.3f ns) at slow, worst hold slack %.3f ns" \
    $round $setup_slack [total_negative_slack -max] $hold_slack]
  set clock_met [expr {abs($mean - $slice_goal) <= 0.02 && $spread <= 0.03 * $derate}]

  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  set repaired 0
  if {$round < $last_round} {
    repair_design -cap_margin 10 -slew_margin 10
    # Without buffer removal: on run 058's database the first move of this
    # repair, with the routed nets in the incremental global route, stopped
    # the ECO with GRT-0703 (no segment connects to the pin position).
    if {$setup_slack < $setup_goal} {
      repair_timing -setup -setup_margin 0.03 -skip_last_gasp -skip_buffer_removal -skip_pin_swap
    }
    if {$hold_slack < 0.0} {
      repair_timing -hold -hold_margin 0.05
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr repaired
      }
    }
  }
  utl::info FLW 995 "extracted round $round: $repaired cells added, moved or resized by load, slew and timing repair"
  if {($clock_met && !$repaired) || $round == $last_round} {
    cistus::route_eco
    break
  }
  incr round

  if {!$clock_met} {
    if {$spread > 0.03 * $derate} {
      set spread [cistus::trim_pins $slice_pins [expr {0.015 * $derate}]]
    }
    if {$spread > 0.08 * $derate} {
      cistus::delay_early_pins $slice_pins [expr {0.03 * $derate}] eco${round}_clk_slice_pin_delay
    }
    set arrival [cistus::trim_branch clk_slice_delay $slice_pins $slice_goal]
    foreach prefix {eco_clk_slice_delay eco1_clk_slice_delay eco2_clk_slice_delay} {
      if {abs($arrival - $slice_goal) > 0.02} {
        set arrival [cistus::trim_branch $prefix $slice_pins $slice_goal]
      }
    }
    if {$arrival < $slice_goal - 0.02} {
      cistus::tune_branch [cistus::branch_head clk_slice_delay clk_slice_trunk_0] $slice_pins $slice_goal 0.02 \
        [expr {$trunk_x + 30.0}] [expr {$port_y + 14.0}] eco${round}_clk_slice_delay
    }
  }
  cistus::macro_pin_diodes $antenna_masters eco${round}_antenna 0 $antenna_reach
  cistus::legalize_new $placed
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  }
  if {!$changed} {
    utl::info FLW 997 "extracted round $round: the clock branches take no further step"
    cistus::route_eco
    break
  }
  set touched [cistus::unroute_touched $placed 0]
  utl::info FLW 994 "extracted round $round: [lsort [dict keys $touched]]"
  cistus::route_eco
}
file delete $extracted.odb $extracted.spef $extracted.log

# Every signal net routed
# The last round ends its incremental global route with the detailed router
# as well, because the global router rips up the wires of every net that a
# trial marked, a branch cell swapped and swapped back or a hold repair that
# changed nothing. Ended alone, it left clk, two nets of the slices' clock
# branch and scan_in[17] without wires in run 066.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 953 "[llength $unrouted] signal nets have no wires: [lrange $unrouted 0 9]"
}
# Every macro pin and every gate that a macro drives keeps a diode of its own
if {[cistus::macro_pin_diodes $antenna_masters - 1 [expr {2 * $antenna_reach}]]} {
  utl::error FLW 954 "macro pins or gates without an antenna diode after the ECO"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
