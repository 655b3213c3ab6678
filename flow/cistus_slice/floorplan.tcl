# Pins of the slice and the scan flop swap, after the core is made

source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl
source $::env(CISTUS_ROOT)/flow/lib/scan.tcl

# Pin gaps: the 40 um between the two SRAMs of each row
lassign [cistus::core_box] core_llx core_lly core_urx core_ury
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set gap_low [expr {$core_llx + [cistus::um [$sram getWidth]] + 1.0}]
set gap_high [expr {$core_urx - [cistus::um [$sram getWidth]] - 1.0}]

# South edge: compare inputs interleaved in channel order, then the cycle
set south {}
foreach fail [cistus::bits cmp_fail] mask [cistus::bits cmp_mask] {
  lappend south $fail $mask
}
lappend south cycle_valid {*}[cistus::bits cycle_count]
cistus::place_pin_row $south south $gap_low $gap_high {Metal2 Metal4}

# North edge: configuration and test inputs to the west of the clock, the
# record interface and scan outputs to the east. The clock pin keeps the
# neighbouring places on both layers free, because the tree routes its root
# net at double spacing (a Metal4 spacing fault against scan_in[2] otherwise).
set north [concat \
  [cistus::bits cfg_channel_enable] [cistus::bits cfg_parity_inject] cfg_flush rst_n \
  scan_en [cistus::bits scan_in] {{} {}} clk {{} {}} \
  rec_ready rec_valid [cistus::bits rec_channel] [cistus::bits rec_epoch] [cistus::bits rec_data] \
  [cistus::bits ovf_event] [cistus::bits scan_out]]
cistus::place_pin_row $north north $gap_low $gap_high {Metal2 Metal4}

# Scan flops
cistus::scan_swap scan_en
