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

.PHONY: top-synth top-floorplan top-orfs early-top
top-synth: $(TOP_SLICE_LEF)
	$(TOP_ORFS) synth

# ORFS does not track the floorplan scripts, so the draft is always made afresh
top-floorplan: top-synth
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan

# Any other ORFS target of the top, e.g. make top-orfs TARGET=gui_floorplan
top-orfs:
	$(TOP_ORFS) $(TARGET)

# Early sign-off of the top's constraints on its synthesized netlist
early-top: top-synth
	signoff run signoff/cistus_flc.toml -j $(TOP_CORES) --early $(TOP_NETLIST) --out build/signoff/cistus_flc.early
