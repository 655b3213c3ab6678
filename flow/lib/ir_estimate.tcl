# Static drop estimate of a supply grid, for trying a grid before the full
# sign-off run; the sign-off figure is the one that counts
#   IR_DB       database with the grid (a floorplan will do)
#   IR_POWER    watts a macro instance, as "instance watts ..."; every other
#               instance draws nothing, unless IR_TSV names a table with the
#               instance in its first column and its watts in its last
#   IR_TSV      optional, e.g. a sign-off run's power/instances.tsv
#   IR_TAPS_VDD, IR_TAPS_VSS  TopMetal2 taps as "x y x y ..." in um, each a
#               10 um square within the die
#   IR_OUT      folder for the voltage and current tables
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set watts [dict create {*}$::env(IR_POWER)]
if {[info exists ::env(IR_TSV)] && $::env(IR_TSV) ne ""} {
  set table [open $::env(IR_TSV)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {![dict exists $watts [lindex $fields 0]]} {
      dict set watts [lindex $fields 0] [lindex $fields end]
    }
  }
  close $table
}
foreach inst [$block getInsts] {
  set power [expr {[dict exists $watts [$inst getName]] ? [dict get $watts [$inst getName]] : 0.0}]
  psm::set_inst_power $inst [sta::cmd_scene] $power
}
# The solver feeds a net over its pins: the pins become plain wires and the
# taps become the pins
set layer [$tech findLayer TopMetal2]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? 1.2 : 0.0}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${name}_tap]
  }
  set pin [odb::dbBPin_create $port]
  set die [$block getDieArea]
  foreach {x y} $::env(IR_TAPS_$name) {
    odb::dbBox_create $pin $layer [expr {round(($x - 5) * $dbu)}] [expr {max([$die yMin], round(($y - 5) * $dbu))}] \
      [expr {round(($x + 5) * $dbu)}] [expr {min([$die yMax], round(($y + 5) * $dbu))}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $name -voltage_file $::env(IR_OUT)/$name.voltage.csv \
    -enable_em -em_outfile $::env(IR_OUT)/$name.current.csv
}
