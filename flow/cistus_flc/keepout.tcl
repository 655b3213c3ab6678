# Keep-outs around the slices and SRAMs

# Rows stop 6 um short of every macro, which leaves room for pin access on
# the slices' and SRAMs' pin edges. What is left of the rows between the
# slices, at the die's east and west ends and between the buffer SRAMs is
# under row_min_width and goes, so those stay routing channels.
cut_rows -halo_width_x 6.0 -halo_width_y 6.0 -row_min_width 30.0

# Slice edges
# The slice's abstract blocks Metal1 to TopMetal1 only over its core, which
# leaves its 3.84 um margins open, and the router ran vertical detours of up
# to 1.5 mm through them. The margins are blocked on the layers below
# TopMetal1.
source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl
cistus::block_macro_margins cistus_slice {Metal1 Metal2 Metal3 Metal4 Metal5}
