# ORFS design configuration of the top level

CISTUS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CISTUS_ROOT
export CISTUS_CONSTRAINTS = $(CISTUS_ROOT)/constraints
TOP_FLOW = $(CISTUS_ROOT)/flow/cistus_flc
FLOW_LIB = $(CISTUS_ROOT)/flow/lib

export DESIGN_NAME = cistus_flc
export DESIGN_NICKNAME = cistus_flc
export PLATFORM = ihp-sg13g2

# Synthesis
# The slice is a hardened block, so only its ports are read here
TOP_VERILOG_FILES ?= $(addprefix $(CISTUS_ROOT)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(CISTUS_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cistus_slice
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export SYNTH_SCRIPT = $(TOP_FLOW)/synth.tcl

# Macro views: the two-port SRAM from the kit, which the platform lacks, and
# the slice's abstract (a placeholder until the slice is placed). Synthesis
# reads no slice Liberty and keeps the slice a black box of its RTL ports.
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SLICE_LEF ?= $(CISTUS_ROOT)/build/flow_top/cistus_slice.lef
TOP_SLICE_LIBS ?=
TOP_SLICE_GDS ?=
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(TOP_SLICE_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(TOP_SLICE_GDS)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(filter %slow.lib,$(TOP_SLICE_LIBS))
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(filter %fast.lib,$(TOP_SLICE_LIBS))
export CORNERS = slow fast

# Floorplan
# The die follows the slice's outline: four slices in a row, 20 um apart,
# with a 19 um margin at each end, a strip of rows under them and a band of
# rows and the buffer SRAMs above them. The SRAMs stand TOP_SRAM_GAP apart,
# and the merge fence fills the band between them from the slices up to a
# strip of TOP_STREAM_STRIP um under the north edge, where the stream
# output registers sit beside their pins.
export TOP_SLICE_GAP = 20.0
export TOP_SOUTH_STRIP = 26.46
export TOP_NORTH_BAND = 272.16
export TOP_SRAM_GAP = 760.0
export TOP_STREAM_STRIP = 30.24
TOP_SLICE_SIZE := $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(TOP_SLICE_LEF))
TOP_CORE_SIZE := $(shell echo $(TOP_SLICE_SIZE) | awk '{ \
  pitch = 0.48 * int(($$1 + $(TOP_SLICE_GAP)) / 0.48 + 0.5); \
  width = 0.48 * int((4 * $$1 + 3 * (pitch - $$1) + 2 * 19.2) / 0.48 + 0.999); \
  height = 3.78 * int(($(TOP_SOUTH_STRIP) + $$2 + $(TOP_NORTH_BAND)) / 3.78 + 0.999); \
  printf "%.2f %.2f", width, height }')
export DIE_AREA = 0 0 $(shell echo $(TOP_CORE_SIZE) | awk '{ printf "%.2f %.2f", $$1 + 7.68, $$2 + 7.56 }')
export CORE_AREA = 3.84 3.78 $(shell echo $(TOP_CORE_SIZE) | awk '{ printf "%.2f %.2f", $$1 + 3.84, $$2 + 3.78 }')

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW)/keepout.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_join.tcl

# Placement
export PLACE_DENSITY ?= 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/placement.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/fence_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/detail_place.tcl
export TNS_END_PERCENT = 100
# The detailed placer's improvement pass stops on the merge fence
# (DPL-0400, unable to assign a cell to a segment), so only legalization
# runs, and the fence is released ahead of it.
export ENABLE_DPO = 0

# Clock tree and repair
# Leaves of 7 sinks, so that an antenna diode on a leaf net keeps it
# within the library's fanout limit of 8 (run 055d: 9 on one leaf)
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(TOP_FLOW)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
# The buffer SRAMs' read-out pins have a 64 fF limit that extraction reads
# above the estimate, as in the slice (run 042), and the ECO's reroute
# lengthens a few nets (run 055d: 307 fF on 300, 0.603 ns on 0.595), so load
# and slew repair keep 20% and 15% below each limit.
export CAP_MARGIN = 20
export SLEW_MARGIN = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl

# Finishing
# Plain fill only: the kit's decap cells break M1.b beside some cells. Each
# fill cell's dummy Activ joins the row's substrate tie strip, which
# sign-off's latch-up and Act.c rules then work on as one polygon a row;
# their time grows with the vertices of that polygon times the cells along
# it, so the widest fill goes first (4.5 hours of DRC with fill_1 and
# fill_2 on the top, run 056).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
