# Shared steps of the ECOs on routed databases

source [file join [file dirname [info script]] floorplan.tcl]

# A buffer beside every output pin of the given macro master whose net
# loads it above fraction of its limit (limit_ff), with the parasitics that
# are loaded. Extraction reads the SRAMs' read-out nets above the estimates
# that load repair works from (67.9 fF and 66.8 fF against 64 fF in runs 042
# and 049), and repair_design leaves nets that a macro drives alone.
proc cistus::buffer_loaded_outputs {master limit_ff fraction buffer} {
  set count 0
  foreach inst [cistus::instances_of $master] {
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      set sta_pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
      set net [get_nets -of_objects $sta_pin]
      set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
      if {$load <= $fraction * $limit_ff} continue
      set box [$pin getBBox]
      set x [cistus::um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [cistus::um [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $buffer -net [get_full_name $net] -location [list $x $y] \
        -buffer_name eco_out_buffer_$count -net_name eco_out_net_$count
      utl::info FLW 985 [format "%s: %.1f fF, buffered" [get_full_name $sta_pin] $load]
      incr count
    }
  }
  return $count
}

# Renames every net that carries a port's name but not that port. The
# Verilog writer names a port's connection after the port, so such a net
# would merge with it in the netlist (the scan output gates of runs 050 and
# earlier read as loops through scan_out[0] to scan_out[15]).
proc cistus::rename_port_shadows {} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL" || $net eq [$port getNet]} continue
    $net rename [$port getName]_internal
    utl::info FLW 986 "net [$port getName] renamed [$net getName], apart from its port"
    incr count
  }
  return $count
}
