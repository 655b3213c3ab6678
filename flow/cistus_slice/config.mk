# ORFS design configuration of the slice partition

CISTUS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CISTUS_ROOT
export CISTUS_CONSTRAINTS = $(CISTUS_ROOT)/constraints
SLICE_FLOW = $(CISTUS_ROOT)/flow/cistus_slice
FLOW_LIB = $(CISTUS_ROOT)/flow/lib

export DESIGN_NAME = cistus_slice
export DESIGN_NICKNAME = cistus_slice
export PLATFORM = ihp-sg13g2

# Synthesis
SLICE_VERILOG_FILES ?= $(addprefix $(CISTUS_ROOT)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(CISTUS_ROOT)/designs/cistus_slice.json'))['files']))"))
export VERILOG_FILES = $(SLICE_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299
export SDC_FILE = $(CISTUS_CONSTRAINTS)/cistus_slice_flow.sdc

# A trial build may set the head queue depth (SLICE_HEAD_DEPTH=4 on make's
# command line); otherwise the RTL's default stands.
ifneq ($(SLICE_HEAD_DEPTH),)
export VERILOG_TOP_PARAMS = HEAD_DEPTH $(SLICE_HEAD_DEPTH)
endif

# SRAM views, which the platform does not carry for the two-port macros
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Floorplan
# The core is two SRAMs and the 40 um gap wide. Its height follows from
# SLICE_CELL_AREA, the expected final standard-cell area after the tree and
# repair, at SLICE_UTILIZATION of the core outside the four SRAMs.
export SLICE_CELL_AREA ?= 482000
export SLICE_UTILIZATION ?= 0.56
SLICE_MARGIN_X = 3.84
SLICE_MARGIN_Y = 3.78
SLICE_CORE_WIDTH = 1445.76
SLICE_CORE_HEIGHT := $(shell awk 'BEGIN { h = ($(SLICE_CELL_AREA) / $(SLICE_UTILIZATION) + 4 * 702.83 * 136.97) / $(SLICE_CORE_WIDTH); printf "%.2f", 3.78 * int(h / 3.78 + 0.999) }')
SLICE_DIE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", $(SLICE_CORE_WIDTH) + 2 * $(SLICE_MARGIN_X) }')
SLICE_DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN_Y) }')
export DIE_AREA = 0 0 $(SLICE_DIE_WIDTH) $(SLICE_DIE_HEIGHT)
export CORE_AREA = $(SLICE_MARGIN_X) $(SLICE_MARGIN_Y) $(shell awk 'BEGIN { printf "%.2f %.2f", $(SLICE_MARGIN_X) + $(SLICE_CORE_WIDTH), $(SLICE_MARGIN_Y) + $(SLICE_CORE_HEIGHT) }')

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/keepout.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/placement.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/detail_place.tcl
export TNS_END_PERCENT = 100

# Clock tree and repair
# The library's fanout limit of 8 binds the leaves. Without a buffer list
# the tree builder built every level from sg13g2_buf_16 (53,300 um2, 11% of
# the slice's cell area, run 063). It takes the root buffer for every level
# above the leaves and the largest listed buffer for the leaves: a
# sg13g2_buf_8 above and a sg13g2_buf_4 for each cluster of at most eight
# registers. Placed trials of run 064 (skew on placement estimates, the
# last two with the tuned trunk): tree cells 22,700 um2 at a buffer
# distance of 100 um (skew 0.335 ns), 18,900 um2 at 150 um (0.301 ns),
# 20,300 um2 at 200 um (0.369 ns). At 150 um the H-tree of
# u_merge/output_clk (59 sinks) put no buffer on its 2-unit segments, and
# its root drove 16 leaf buffers against the fanout limit of 8 (build 064,
# sign-off's electrical check); at 100 um those segments are buffered.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_LEAF_BUF = sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -root_buf $(CTS_ROOT_BUF) -buf_list $(CTS_LEAF_BUF)
export PRE_CTS_TCL = $(SLICE_FLOW)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/clock.tcl
# Sign-off's extraction (maximum RC at slow) read the routed slice 0.12 ns
# worse in setup on the merge loop than the flow's estimates had, so setup
# repair aims that far above zero. The SRAM pins' extra hold margin is in
# the flow's SDC.
export HOLD_SLACK_MARGIN = 0.05
# Extraction read an SRAM read-out net at 67.9 fF against the macro's 64 fF
# limit that repair had met on estimated wires (run 042), so load repair
# keeps 15% below each limit.
export CAP_MARGIN = 15
export SETUP_SLACK_MARGIN = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl

# Finishing
# Plain fill only: the kit's decap cells break M1.b beside some cells. The
# widest fill goes first, since sign-off's latch-up and Act.c rules slow
# down with every fill cell along a row's substrate tie strip.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
