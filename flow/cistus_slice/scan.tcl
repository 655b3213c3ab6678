# Scan chains of the slice, stitched by location after global placement

source $::env(CISTUS_ROOT)/flow/lib/scan.tcl

cistus::scan_stitch [cistus::scan_flops] \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
