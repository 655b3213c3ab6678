# Netlist and estimated SPEF of one level's database, as stand-ins for the
# final views in a dry run of flat_timing. Cells that the database has not
# placed yet are placed roughly in this session, and nothing is written back.
#   ESTIMATE_DB       database to read
#   ESTIMATE_NETLIST  netlist to write
#   ESTIMATE_SPEF     SPEF to write

read_db $::env(ESTIMATE_DB)
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  puts "$unplaced cells are not placed, so they are placed roughly here"
  global_placement -skip_io -density 0.5
}

write_verilog $::env(ESTIMATE_NETLIST)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
