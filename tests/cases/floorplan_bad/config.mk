# Slice settings that break the floorplan targets: signals allowed onto
# TopMetal1 and a core sized for 62 % utilization

include $(dir $(lastword $(MAKEFILE_LIST)))/../../../flow/cistus_slice/config.mk

export MAX_ROUTING_LAYER = TopMetal1
export SLICE_UTILIZATION = 0.62
