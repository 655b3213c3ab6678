# Global routing settings of the top, and antenna cells at the macro pins

source $::env(CISTUS_ROOT)/flow/lib/fastroute.tcl
source $::env(CISTUS_ROOT)/flow/lib/clock.tcl

# The north band is 121 um high and carries every long horizontal wire of
# the top, the rec_* buses to the merge fence and the slices' configuration
# among them. With the shared adjustments (0.65, 0.5, 0.15, 0.15) the centre
# of the band overflowed and long nets were pushed over the slices, where
# no horizontal track is free. At 0.4, 0.2, 0.1 and 0.1 nothing overflowed
# until the slices' reset budget entered the constraints (run 055: 32
# overflows, 20 of them on Metal3); at 0.4, 0.1, 0.1 and 0.05 the horizontal
# layers keep a little more.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Clock nets on Metal4 and Metal5 only, so that the four slice branches,
# equal in length, also share their layers (run 055: one half on Metal5,
# the other on Metal3, of 2.3 times the resistance)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# The flow's constraints, read again with the tree built, so that repair at
# global route sees their latest exceptions and the port delays that the
# tree sets
set ::clock_tree_built 1
read_sdc $::env(CISTUS_ROOT)/flow/cistus_flc/flow.sdc

# Antenna diodes at every input pin of the slices and buffer SRAMs and
# beside every gate that they drive (flow/lib/antenna.tcl)
source $::env(CISTUS_ROOT)/flow/lib/antenna.tcl
cistus::macro_pin_diodes {cistus_slice RM_IHPSG13_2P_256x32_c2_bm_bist} macro_antenna
global_connect
detailed_placement
check_placement
