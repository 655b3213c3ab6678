# Global routing settings of the slice

source $::env(CISTUS_ROOT)/flow/lib/fastroute.tcl

# Metal2 keeps more of its capacity than the shared setting gives it: the 97
# north pin nets must pass the 40 um gap between the SRAMs on Metal2 and
# Metal4 alone. At 0.65 the gap overflowed (95 over the north SRAMs), at 0.4
# nothing did.
set_global_routing_layer_adjustment Metal2 0.4
