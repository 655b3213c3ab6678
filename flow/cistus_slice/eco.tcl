# Timing and load ECO on the routed slice, with sign-off's parasitics
#   ECO_ODB     routed database (6_final.odb of the base flow)
#   ECO_SPEF    folder with sign-off's slow_1p08V_125C.spef and fast_1p32V_m40C.spef
#   ECO_OUT     database to write (6_1_fill.odb of the eco variant)
# The few misses left after routing (the SRAM read addresses against the
# early SRAM clock, and an SRAM read-out pin over its load limit) are mended
# here on the routed database, since another full route costs 20 minutes.

source $::env(CISTUS_ROOT)/flow/lib/place.tcl
source $::env(CISTUS_ROOT)/flow/lib/eco.tcl
source $::env(CISTUS_ROOT)/flow/lib/antenna.tcl

# Corners and parasitics
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow ${cell_libs}_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_libs}_slow_1p08V_125C.lib
read_liberty -corner fast ${cell_libs}_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_libs}_fast_1p32V_m55C.lib
read_db $::env(ECO_ODB)
source $::env(CISTUS_ROOT)/flow/lib/fastroute.tcl
# The incremental global route counts every routed wire as a blockage, so
# an adjustment on top counts those tracks twice and rips up untouched nets
# (top, run 054).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
set ::clock_tree_built 1
read_sdc $::env(CISTUS_ROOT)/constraints/cistus_slice_flow.sdc
# The flow SDC sets the clock's setup uncertainty again at the SRAM clock
# pins, beside its extra hold uncertainty there, so the ECO reads the SRAM
# inputs' setup as sign-off does (run 062d had read them 0.22 ns better).
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -violators

# Cells as routed, to find the nets that the edits touch
set block [ord::get_db_block]
set routed_before [cistus::routed_lengths [lmap net [$block getNets] {$net getName}]]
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
# Setup repair swaps no pins here or below: a swap keeps a cell's master and
# place, so the reroute, which takes the nets of new, moved and resized
# cells, missed it, and the swapped nets kept wires to the wrong pins (run
# 065's first start: two swaps in an extraction round left four nets of
# u_merge open, and sign-off's parasitics failed).
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_pin_swap
repair_timing -hold -hold_margin 0.03

# Read address hold delay
# The flow's hold repair puts a delay cell straight in front of an SRAM
# read-address pin whose pointer path is short, with the flow's 0.2 ns of
# extra hold uncertainty at the SRAM clock pins. The same pin ends the merge's
# pop path, which the delay cell then pushes over (run 062b: -0.145 ns at
# u_pair2 B_ADDR[6] behind a sg13g2_dlygate4sd3_1, which sign-off read at
# +0.39 ns of hold). Where setup is short, the cell becomes the largest of
# the smaller delays that meets setup with 0.15 ns, or else the one with the
# most setup slack, keeping sign-off's hold at 0.1 ns or more (-0.1 ns here,
# with the extra uncertainty). It runs in the extraction rounds below.
proc cistus::trade_address_hold {pins setup_goal hold_floor} {
  set delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    if {$setup >= $setup_goal} continue
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_dlygate4sd* [[$driver getMaster] getName]]} continue
    set name [$driver getName]
    set current [[$driver getMaster] getName]
    set best $current
    set best_setup $setup
    foreach master [lrange $delays [expr {[lsearch $delays $current] + 1}] end] {
      replace_cell $name $master
      set trial_setup [get_property $pin slack_max]
      set trial_hold [get_property $pin slack_min]
      if {$trial_hold >= $hold_floor && $trial_setup > $best_setup} {
        set best $master
        set best_setup $trial_setup
        if {$trial_setup >= $setup_goal} break
      }
    }
    replace_cell $name $best
    utl::info FLW 906 [format "%s: %s for %s, setup %.3f ns to %.3f ns, hold %.3f ns" \
      [get_full_name $pin] $best $current $setup $best_setup [get_property $pin slack_min]]
  }
}
# The repairs split nets at the SRAM pins: diodes where a pin or gate lost
# its own (flow/lib/antenna.tcl)
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
cistus::macro_pin_diodes $sram_master eco_antenna
cistus::legalize_new $before
check_placement -verbose

# Rerouting
set touched [cistus::unroute_touched $before]
cistus::route_eco
cistus::report_eco_detours $routed_before $touched

# Setup on extraction
# The repairs above see the base's extraction with estimates for the nets
# that they make, and the reroute then changes 300 nets or so. In run 062b
# they read the read addresses of u_pair2 at +0.2 ns or more, and sign-off
# read -0.145 ns. The routed database is therefore extracted here, and
# setup is repaired on that extraction, then the read-address hold trade
# above aims at 0.05 ns, the changed cells' nets are rerouted, and the round
# repeats while setup is short, up to three rounds. The fast corner keeps
# the base's extraction, with estimates for the nets that the ECO made.
set extracted $::env(ECO_OUT).rcx
for {set round 0} {$round < 3} {incr round} {
  write_db $extracted.odb
  exec env EXTRACT_ODB=$extracted.odb EXTRACT_SPEF=$extracted.spef \
    EXTRACT_TECH_LEF=$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef EXTRACT_CAP_SCALE=1.12 \
    RCX_RULES=$::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
    openroad -no_splash -threads 1 -exit $::env(CISTUS_ROOT)/flow/lib/extract.tcl >$extracted.log 2>@1
  estimate_parasitics -placement
  read_spef -corner slow $extracted.spef
  read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
  set setup_slack [worst_slack -max]
  utl::info FLW 907 [format "extracted round %d: worst setup slack %.3f ns (TNS %.3f ns) at slow, worst hold slack %.3f ns" \
    $round $setup_slack [total_negative_slack -max] [worst_slack -min]]
  if {$setup_slack >= 0.03} break

  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  # The resizes come last, since a repair after them stops on the changed
  # cells' parasitics (EST-0104)
  repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffer_removal -skip_pin_swap
  cistus::trade_address_hold [get_pins */u_sram/u_macro/B_ADDR*] 0.05 -0.1
  cistus::macro_pin_diodes $sram_master eco${round}_antenna
  cistus::legalize_new $placed
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  }
  utl::info FLW 908 "extracted round $round: $changed cells added, moved or resized"
  if {!$changed} {
    # with the detailed router too: the global router rips up the wires of
    # the nets that the hold trade's trials marked
    cistus::route_eco
    break
  }
  set touched [cistus::unroute_touched $placed 0]
  cistus::route_eco
}
file delete $extracted.odb $extracted.spef $extracted.log

# Antennas at input ports
# An input port's net runs up the channel between the SRAMs on Metal2 to its
# first gate at the channel's mouth. Where the diodes that repair_antennas
# adds join that net only through Metal3, the long Metal2 piece still ends
# on the gate alone: build 064 kept cycle_count[23] at a ratio of 274
# against 200 at a hold delay cell's input (gate area 0.109 um2) through
# three repair rounds and a reroute. Each such gate gets a sg13g2_buf_4
# (gate area 0.315 um2) beside it, which takes the port's wire; the short
# net behind it has the buffer's diffusion.
proc cistus::port_antenna_pins {report} {
  check_antennas -report_file $report
  set block [ord::get_db_block]
  set found {}
  set net ""
  set pin ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (.*)$} $line - name]} {
      set net [$block findNet $name]
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line - name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ne "NULL" && $pin ne ""} {
      if {![llength [$net getBTerms]]} continue
      foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string map {\\ ""} $name] eq $pin && $iterm ni $found} {
          lappend found $iterm
        }
      }
    }
  }
  close $in
  return $found
}
set antenna_pins [cistus::port_antenna_pins $::env(ECO_OUT).antenna.rpt]
if {[llength $antenna_pins]} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  set index 0
  foreach iterm $antenna_pins {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net_name [[$iterm getNet] getName]
    lassign [cistus::center $inst] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] \
      -location [list [cistus::um $x] [cistus::um $y]] -buffer_name antenna_port_buffer_$index -net_name antenna_port_net_$index
    utl::info FLW 909 "$pin_name: sg13g2_buf_4 in front, for the antenna rule on $net_name"
    incr index
  }
  cistus::macro_pin_diodes $sram_master eco_port_antenna
  cistus::legalize_new $placed
  cistus::unroute_touched $placed 0
  cistus::route_eco
}
file delete $::env(ECO_OUT).antenna.rpt

# Every signal net routed, and every SRAM pin and gate that an SRAM drives
# with a diode of its own
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 955 "[llength $unrouted] signal nets have no wires: [lrange $unrouted 0 9]"
}
if {[cistus::macro_pin_diodes $sram_master - 1]} {
  utl::error FLW 956 "SRAM pins or gates without an antenna diode after the ECO"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
