# A copy of the placed slice with floorplan and scan faults, for check_floorplan

source [file join [file dirname [info script]] .. .. .. flow lib scan.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# North-east SRAM turned so that its pins face the die edge
set srams [cistus::instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram [lindex $srams 3]
lassign [cistus::inst_box $sram] llx lly
$sram setPlacementStatus PLACED
cistus::place_macro $sram $llx $lly MX

# Channel 1's fail pin moved to the north edge, channel 0's mask pin out of order
lassign [cistus::die_box] die_llx die_lly die_urx die_ury
set box [[$block findBTerm {cmp_fail[1]}] getBBox]
place_pin -pin_name {cmp_fail[1]} -layer Metal2 -location [list [cistus::um [$box xMin]] $die_ury] -pin_size {0.2 0.8}
set box [[$block findBTerm {cmp_mask[7]}] getBBox]
place_pin -pin_name {cmp_mask[0]} -layer Metal4 -location [list [expr {[cistus::um [$box xMax]] + 0.96}] $die_lly] -pin_size {0.2 0.8}

# Scan chain 2 cut after its first flop
set first ""
foreach pin [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  if {[[$pin getMTerm] getName] eq "SCD"} { set first [$pin getInst] }
}
set next [[[$first findITerm Q] getNet] getITerms]
foreach pin $next {
  if {[[$pin getMTerm] getName] eq "SCD"} { $pin disconnect }
}

# A cell inside the keep-out of the south-west SRAM
set victim [lindex [cistus::scan_flops] 0]
lassign [cistus::inst_box [lindex $srams 0]] sllx slly surx sury
$victim setLocation [expr {round(($sllx + 100.0) * [cistus::dbu])}] [expr {round(($sury + 1.0) * [cistus::dbu])}]

write_db $::env(BAD_ODB)
