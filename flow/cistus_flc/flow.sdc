# cistus_flc, constraints for placement and repair

# Functional constraints with scan_en left free, so that the stitched shift
# paths get hold repair in the same runs.
set cistus_scan_free 1
source $::env(CISTUS_CONSTRAINTS)/cistus_flc_func.sdc
