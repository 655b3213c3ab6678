# Timing of a placed block at both corners, with placement parasitics
#   REPORT_ODB   placed database
#   REPORT_SDC   constraints of one mode
#   REPORT_LIBS  list of corner name and Liberty files, e.g. {slow {a.lib b.lib} fast {c.lib d.lib}}
#   REPORT_PATHS number of worst paths to print (default 10)
#   REPORT_TREE  1 once the clock tree is built: clocks propagated, port
#                delays from the mean arrival

set corners [dict keys $::env(REPORT_LIBS)]
define_corners {*}$corners
dict for {corner libs} $::env(REPORT_LIBS) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set paths [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 10}]
foreach corner $corners {
  set setup [sta::worst_slack -max -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "corner %s: setup WNS %.3f TNS %.3f hold WNS %.3f" $corner $setup $tns $hold]
}
report_checks -corner [lindex $corners 0] -path_delay max -group_path_count $paths -format end
report_checks -corner [lindex $corners 0] -path_delay max -fields {fanout cap slew} -digits 3
report_checks -corner [lindex $corners end] -path_delay min -group_path_count 5 -format end
