# SRAMs at the corners of the slice, pin edges facing the central band

source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl

set srams [cistus::instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $srams] != 4} {
  utl::error FLW 910 "the slice needs 4 SRAMs, found [llength $srams]"
}

# Pairs 0 and 1 in the south row, mirrored so that their pins face up; pairs
# 2 and 3 in the north row with their pins down. Channels run west to east.
lassign [cistus::core_box] core_llx core_lly core_urx core_ury
set master [[lindex $srams 0] getMaster]
set width [cistus::um [$master getWidth]]
set height [cistus::um [$master getHeight]]
set east_x [expr {$core_urx - $width}]
set north_y [expr {$core_ury - $height}]

cistus::place_macro [lindex $srams 0] $core_llx $core_lly MX
cistus::place_macro [lindex $srams 1] $east_x $core_lly MX
cistus::place_macro [lindex $srams 2] $core_llx $north_y R0
cistus::place_macro [lindex $srams 3] $east_x $north_y R0
