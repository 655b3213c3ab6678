# Keep-outs around the slices and SRAMs

# Rows stop 6 um short of every macro, which leaves room for pin access on
# the slices' and SRAMs' pin edges. What is left of the rows between the
# slices, at the die's east and west ends and between the buffer SRAMs is
# under row_min_width and goes, so those stay routing channels.
cut_rows -halo_width_x 6.0 -halo_width_y 6.0 -row_min_width 30.0
