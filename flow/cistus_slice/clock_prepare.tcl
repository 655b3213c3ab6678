# Before the clock tree: SRAM clock pins off the clock net

source $::env(CISTUS_ROOT)/flow/lib/clock.tcl

# The SRAMs are clocked from a branch of their own, about 0.5 ns ahead of the
# registers, so the tree builder must not balance them with the registers.
# clock.tcl connects the pins again once the tree is built.
set sram_clock_pins {}
foreach sram [cistus::instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  lappend sram_clock_pins [$sram findITerm A_CLK] [$sram findITerm B_CLK]
}
cistus::detach_pins $sram_clock_pins
utl::info FLW 950 "[llength $sram_clock_pins] SRAM clock pins taken off the clock net"
