# Keep-outs around the SRAMs

# Rows stop 6 um short of every SRAM, which leaves room for pin access on the
# pin edges. The gaps between the two SRAMs of a row lose their rows entirely
# (what is left is under row_min_width), so that they stay routing channels
# for the pins and carry no isolated rail segments.
cut_rows -halo_width_x 6.0 -halo_width_y 6.0 -row_min_width 30.0
