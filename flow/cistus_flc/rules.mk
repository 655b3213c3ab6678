# Top level: synthesis with the slice as a hardened block, floorplan draft and early sign-off

TOP_WORK ?= $(CURDIR)/build/cistus_flc
TOP_SCRATCH ?= $(CURDIR)/build/flow_top
TOP_CONFIG = $(CURDIR)/flow/cistus_flc/config.mk
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/cistus_flc/base
TOP_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_CORES ?= 4

# Slice views
# The slice's own abstract and timing views once its flow has written them,
# until then a placeholder abstract with its ports and the outline that the
# slice's configuration gives (or TOP_SLICE_OUTLINE, as "width height").
TOP_SLICE_VIEWS ?= $(CURDIR)/build/cistus_slice/results/ihp-sg13g2/cistus_slice/base
TOP_SLICE_OUTLINE ?=
TOP_SLICE_PLACEHOLDER = $(TOP_SCRATCH)/cistus_slice.lef
TOP_SLICE_LEF ?= $(firstword $(wildcard $(TOP_SLICE_VIEWS)/cistus_slice.lef) $(TOP_SLICE_PLACEHOLDER))
TOP_SLICE_LIBS ?= $(wildcard $(addprefix $(TOP_SLICE_VIEWS)/cistus_slice_,slow.lib fast.lib typ.lib))
TOP_SLICE_GDS ?= $(wildcard $(TOP_SLICE_VIEWS)/6_final.gds)
TOP_SLICE_DIE = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cistus_slice/config.mk WORK_HOME=$(TOP_SCRATCH) print-DIE_AREA

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIBS="$(TOP_SLICE_LIBS)" TOP_SLICE_GDS="$(TOP_SLICE_GDS)"

$(TOP_SLICE_PLACEHOLDER): flow/cistus_flc/slice_placeholder_lef.tcl flow/cistus_slice/config.mk
	mkdir -p $(dir $@)
	tclsh $< $@ $(or $(TOP_SLICE_OUTLINE),$$($(TOP_SLICE_DIE) | awk '/^DIE_AREA/ { print $$4, $$5 }'))

# ORFS restarts a stage when its input database is newer than its result,
# but it does not see the top's hook scripts or the slice's abstract. A stage
# whose inputs are newer than its first result is cleaned first, and the
# later stages follow by date.
TOP_FLOW_DIR = flow/cistus_flc
TOP_SCRIPTS_floorplan = $(addprefix $(TOP_FLOW_DIR)/,config.mk floorplan.tcl keepout.tcl pdn.tcl) \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/tracks.tcl $(TOP_SLICE_LEF)
TOP_SCRIPTS_place = $(addprefix $(TOP_FLOW_DIR)/,placement.tcl fence_release.tcl detail_place.tcl scan.tcl flow.sdc) \
  flow/lib/place.tcl flow/lib/scan.tcl constraints/cistus_flc_func.sdc
TOP_SCRIPTS_cts = $(addprefix $(TOP_FLOW_DIR)/,clock_prepare.tcl clock.tcl) flow/lib/clock.tcl flow/lib/place.tcl \
  constraints/cistus_flc_func.sdc
TOP_SCRIPTS_route = $(TOP_FLOW_DIR)/route.tcl flow/lib/fastroute.tcl
TOP_FIRST_floorplan = 2_1_floorplan.odb
TOP_FIRST_place = 3_1_place_gp_skip_io.odb
TOP_FIRST_cts = 4_1_cts.odb
TOP_FIRST_route = 5_1_grt.odb
top_restart = if [ -e $(TOP_RESULTS)/$(TOP_FIRST_$(1)) ] && \
  [ -n "$$(find $(TOP_SCRIPTS_$(1)) -newer $(TOP_RESULTS)/$(TOP_FIRST_$(1)))" ]; then \
  echo "top: inputs of $(1) changed, restarting it"; $(TOP_ORFS) clean_$(1); fi

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-signoff top-orfs early-top
top-synth: $(TOP_SLICE_LEF)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(call top_restart,floorplan)
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(call top_restart,place)
	$(TOP_ORFS) place

top-cts: top-place
	$(call top_restart,cts)
	$(TOP_ORFS) cts

top-route: top-cts
	$(call top_restart,route)
	$(TOP_ORFS) route

# To GDS, with the slice's GDS merged in
top-final: top-route
	@test -n "$(TOP_SLICE_GDS)" || { echo "top-final: no slice GDS in $(TOP_SLICE_VIEWS)"; exit 1; }
	$(TOP_ORFS) finish

# Full sign-off of the top, on the synthesized netlist, the routed database
# and the GDS that top-final leaves
top-signoff: top-final
	signoff run signoff/cistus_flc.toml -j $(TOP_CORES) --out build/signoff/cistus_flc

# Any other ORFS target of the top, e.g. make top-orfs TARGET=gui_floorplan
top-orfs:
	$(TOP_ORFS) $(TARGET)

# Early sign-off of the top's constraints on its synthesized netlist
early-top: top-synth
	signoff run signoff/cistus_flc.toml -j $(TOP_CORES) --early $(TOP_NETLIST) --out build/signoff/cistus_flc.early

# Pictures of the finished top: the layout, and the static drop on VDD in
# the virus window as sign-off's ir check computed it
TOP_IMAGE_DIR = $(TOP_SCRATCH)/image
TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TOP_SLICE_LEF)
TOP_IR_CSV ?= build/signoff/cistus_flc/ir/VDD.voltage.csv

.PHONY: top-image top-ir-map
top-image:
	mkdir -p $(TOP_IMAGE_DIR)
	echo "read_db $(TOP_RESULTS)/6_final.odb; write_def $(TOP_IMAGE_DIR)/final.def" | openroad -no_splash -threads $(TOP_CORES) -exit
	IMAGE_WIDTH=1200 IMAGE_HEIGHT=260 $(PYTHON_EXE) flow/lib/layout_image.py $(TOP_IMAGE_DIR)/final.def \
	  doc/images/cistus_flc_layout.png $(TOP_LEFS)

top-ir-map:
	$(PYTHON_EXE) flow/lib/ir_map.py $(TOP_IR_CSV) doc/images/cistus_flc_ir_before.png 1.2 600
