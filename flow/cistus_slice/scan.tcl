# Scan chains of the slice, stitched by location after global placement

source $::env(CISTUS_ROOT)/flow/lib/scan.tcl

cistus::scan_stitch [cistus::scan_flops] \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# Port buffers on the scan outputs
# Port buffering ran before the chains were stitched, when these ports were
# still tied low, so each gets its own buffer now. Without one the last flop
# of a chain would drive the port and its own logic together.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  set bterm [$block findBTerm $port]
  set chain_net [$bterm getNet]
  set driver ""
  foreach pin [$chain_net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  regexp {\[(\d+)\]} $port -> chain
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  lassign [cistus::center $driver] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $port_net
}
