# After the clock tree: trunk, SRAM branch, port budgets from the built tree, then repair

source $::env(CISTUS_ROOT)/flow/lib/place.tcl
source $::env(CISTUS_ROOT)/flow/lib/clock.tcl

set block [ord::get_db_block]
lassign [cistus::core_box] core_llx core_lly core_urx core_ury
set centre_x [expr {($core_llx + $core_urx) / 2}]
set centre_y [expr {($core_lly + $core_ury) / 2}]

# Trunk
# The tree alone reaches the registers about 1.6 ns after the clock pin, and
# the specification's insertion is 2.7 ns, so a trunk of about 1.1 ns stands
# between the pin and the tree's roots. It sits at the centre of the band,
# clear of the SRAM read-out edges, and the roots move to its end.
set clock_net [[$block findBTerm clk] getNet]
set roots {}
foreach pin [$clock_net getITerms] {
  lappend roots [$pin getInst]
}
set trunk [cistus::clock_chain $clock_net [list \
  [list sg13g2_buf_4 $centre_x [expr {$centre_y + 60}]] \
  [list sg13g2_dlygate4sd3_1 $centre_x [expr {$centre_y + 46}]] \
  [list sg13g2_dlygate4sd1_1 $centre_x [expr {$centre_y + 32}]] \
  [list sg13g2_buf_4 $centre_x [expr {$centre_y + 18}]]] clk_trunk]
foreach root $roots {
  foreach pin [$root getITerms] {
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      $pin connect $trunk
    }
  }
  cistus::move_to $root $centre_x [expr {$centre_y + 4}]
}

# SRAM branch
# Taken after the trunk's first delay cell. Its delay cells bring the SRAM
# clock pins level with the registers' mean. The read address follows the
# merge's pop in the same cycle and missed setup by 0.07 ns with the SRAMs
# 0.5 ns ahead (run 042) and by 0.04 ns at 0.25 ns ahead (run 048), while the
# read-out path kept 0.96 ns and the SRAM inputs 0.32 ns of hold at slow. One buffer on each side, level with
# the centre, drives the four clock pins of its two SRAMs straight across the
# band.
set tap [$block findNet clk_trunk_net_1]
set branch [cistus::clock_chain $tap [list \
  [list sg13g2_dlygate4sd3_1 [expr {$centre_x + 20}] [expr {$centre_y + 60}]] \
  [list sg13g2_dlygate4sd1_1 [expr {$centre_x + 20}] [expr {$centre_y + 46}]] \
  [list sg13g2_dlygate4sd1_1 [expr {$centre_x + 20}] [expr {$centre_y + 39}]] \
  [list sg13g2_dlygate4sd1_1 [expr {$centre_x + 20}] [expr {$centre_y + 25}]] \
  [list sg13g2_buf_8 [expr {$centre_x + 20}] [expr {$centre_y + 32}]]] clk_sram]
set sides [dict create]
foreach sram [cistus::instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  lassign [cistus::center $sram] x y
  dict lappend sides [expr {[cistus::um $x] < $centre_x ? "west" : "east"}] $sram
}
dict for {side srams} $sides {
  set pins {}
  set sum_x 0.0
  foreach sram $srams {
    foreach name {A_CLK B_CLK} {
      set pin [$sram findITerm $name]
      lappend pins $pin
      set box [$pin getBBox]
      set sum_x [expr {$sum_x + [cistus::um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
  }
  set leaf [cistus::clock_chain $branch [list [list sg13g2_buf_16 [expr {$sum_x / [llength $pins]}] $centre_y]] clk_sram_$side]
  foreach pin $pins {
    $pin connect $leaf
  }
}
global_connect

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
