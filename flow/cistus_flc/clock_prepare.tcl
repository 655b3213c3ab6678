# Before the clock tree: slice and SRAM clock pins off the clock net

source $::env(CISTUS_ROOT)/flow/lib/clock.tcl

# The slices take the clock from a balanced branch of their own, and the
# buffer SRAMs from one that runs about 0.5 ns ahead of the registers, so
# the tree builder must balance neither with the registers. clock.tcl
# connects the pins again once the tree is built.
set branch_pins {}
foreach slice [cistus::instances_of cistus_slice] {
  lappend branch_pins [$slice findITerm clk]
}
foreach sram [cistus::instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  lappend branch_pins [$sram findITerm A_CLK] [$sram findITerm B_CLK]
}
cistus::detach_pins $branch_pins
utl::info FLW 950 "[llength $branch_pins] slice and SRAM clock pins taken off the clock net"
