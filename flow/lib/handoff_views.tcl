# Hand-off views of a routed level: one timing corner a session

# With several corners loaded, the fast model gets the slow corner's
# clock-to-output, so make runs this script once for each corner.
#   VIEW_CORNER         slow, typ or fast
#   VIEW_LIBS           Liberty of that corner, hardened blocks included
#   VIEW_SPEF           parasitics of that corner
#   VIEW_ODB            routed database
#   VIEW_CLOCKS         clock ports and periods, e.g. "clk 7.299 pclk 20.0"
#   VIEW_DIR            output folder; the abstract and netlist come with typ
#   VIEW_SUPPLY_LAYER   layer of the supply straps that become the pins

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Clocks only. A driving cell here would be counted into every arc of the
# model, and the chip applies its own uncertainty, derates and port drive.
foreach {clock period} $::env(VIEW_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
set block [ord::get_db_block]
set name [$block getName]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

# Clock insertion as the model gives it
report_clock_latency -include_internal_latency

# Netlist and abstract with the typical view
if {$corner eq "typ"} {
  # Fill and other cells without a signal pin stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {POWER|GROUND}]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_DIR)/$name.v

  # Supply pins
  # The routed top has no supply ports. Its taps, the supply shapes that
  # reach the die's north and south edges, become the pins of their rails
  # here, after the netlist is written, so that the netlist keeps its ports.
  source [file join [file dirname [info script]] supply_taps.tcl]
  set layer [[ord::get_db_tech] findLayer $::env(VIEW_SUPPLY_LAYER)]
  foreach {rail type} {VDD POWER VSS GROUND} {
    set net [$block findNet $rail]
    set taps [cistus::edge_taps $net $layer]
    if {[llength $taps] == 0} {
      utl::error FLW 990 "no $rail shape on [$layer getName] reaches the die edge"
    }
    set bterm [odb::dbBTerm_create $net $rail]
    $bterm setIoType INOUT
    $bterm setSigType $type
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach tap $taps {
      odb::dbBox_create $bpin $layer {*}[lrange $tap 1 end]
    }
    utl::info FLW 991 "$rail pin: [llength $taps] taps on [$layer getName]"
  }

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
