# Top level: synthesis with the slice as a hardened block, floorplan draft and early sign-off

TOP_WORK ?= $(CURDIR)/build/cistus_flc
TOP_SCRATCH ?= $(CURDIR)/build/flow_top
TOP_CONFIG = $(CURDIR)/flow/cistus_flc/config.mk
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/cistus_flc/base
TOP_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
# Threads of the top's flow steps, its ECO and its sign-off: as many as the
# slice's unless set. At 4 the top's ECO reroute rounds set the pace of a
# whole make signoff (3 h 48 min against about 2 h 10 min at 12).
TOP_CORES ?= $(NUM_CORES)

# Slice views
# The slice's own abstract, timing views and GDS once make slice-views has
# written them, until then a placeholder abstract with its ports and the
# outline that the slice's configuration gives (or TOP_SLICE_OUTLINE, as
# "width height"). The top reads its own copy, refreshed when make starts a
# top target and never by the recursive make of the ECO: views rewritten
# while the top built (run 055) restarted it from its floorplan by their
# dates and left its stamps behind their content.
TOP_SLICE_SOURCE ?= $(CURDIR)/build/cistus_slice/views
TOP_SLICE_VIEWS ?= $(TOP_WORK)/slice_views
ifneq ($(filter top-%,$(MAKECMDGOALS)),)
ifeq ($(TOP_SLICE_FROZEN),)
$(shell scripts/slice_views_copy.sh $(TOP_SLICE_SOURCE) $(TOP_SLICE_VIEWS))
endif
endif
TOP_SLICE_OUTLINE ?=
TOP_SLICE_PLACEHOLDER = $(TOP_SCRATCH)/cistus_slice.lef
TOP_SLICE_LEF ?= $(firstword $(wildcard $(TOP_SLICE_VIEWS)/cistus_slice.lef) $(TOP_SLICE_PLACEHOLDER))
TOP_SLICE_LIBS ?= $(wildcard $(addprefix $(TOP_SLICE_VIEWS)/cistus_slice_,slow.lib fast.lib typ.lib))
TOP_SLICE_GDS ?= $(wildcard $(TOP_SLICE_VIEWS)/6_final.gds)
TOP_SLICE_DIE = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cistus_slice/config.mk WORK_HOME=$(TOP_SCRATCH) print-DIE_AREA

# The base route stops after four iterations (0 to 3) and leaves what is
# left to the ECO's routing, which runs up to 64. The first build of run 055
# (no limit) stalled for over an hour in one tile of its iteration 3, a
# "guides tiles" pass, and was stopped; the limit bounds the later passes,
# not that one.
TOP_ROUTE_ITERATIONS ?= 3
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIBS="$(TOP_SLICE_LIBS)" TOP_SLICE_GDS="$(TOP_SLICE_GDS)" \
  DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS)

$(TOP_SLICE_PLACEHOLDER): flow/cistus_flc/slice_placeholder_lef.tcl flow/cistus_slice/config.mk
	mkdir -p $(dir $@)
	tclsh $< $@ $(or $(TOP_SLICE_OUTLINE),$$($(TOP_SLICE_DIE) | awk '/^DIE_AREA/ { print $$4, $$5 }'))

# Stage inputs, with content stamps as for the slice (scripts/stage_refresh.sh)
TOP_FLOW_DIR = flow/cistus_flc
TOP_VERILOG := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_SCRIPTS_synth = $(TOP_VERILOG) $(addprefix $(TOP_FLOW_DIR)/,config.mk synth.tcl flow.sdc) constraints/cistus_flc_func.sdc \
  $(TOP_SLICE_LEF)
TOP_SCRIPTS_floorplan = $(addprefix $(TOP_FLOW_DIR)/,floorplan.tcl keepout.tcl pdn.tcl pdn_join.tcl pdn_taps.tcl) \
  flow/lib/floorplan.tcl flow/lib/supply_taps.tcl flow/lib/scan.tcl flow/lib/tracks.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS)
TOP_SCRIPTS_place = $(addprefix $(TOP_FLOW_DIR)/,placement.tcl fence_release.tcl scan.tcl) \
  flow/lib/detail_place.tcl flow/lib/place.tcl flow/lib/scan.tcl
TOP_SCRIPTS_cts = $(addprefix $(TOP_FLOW_DIR)/,clock_prepare.tcl clock.tcl) flow/lib/clock.tcl flow/lib/place.tcl
TOP_SCRIPTS_route = $(TOP_FLOW_DIR)/route.tcl flow/lib/fastroute.tcl flow/lib/antenna.tcl
TOP_SCRIPTS_finish = $(TOP_SLICE_GDS)
TOP_SCRIPTS_eco = $(TOP_FLOW_DIR)/eco.tcl flow/lib/antenna.tcl flow/lib/clock.tcl flow/lib/place.tcl flow/lib/eco.tcl flow/lib/extract.tcl $(TOP_SLICE_LIBS)
TOP_PREVIOUS_synth = -
TOP_PREVIOUS_floorplan = synth
TOP_PREVIOUS_place = floorplan
TOP_PREVIOUS_cts = place
TOP_PREVIOUS_route = cts
TOP_PREVIOUS_finish = route
TOP_FIRST_synth = 1_1_yosys_canonicalize.rtlil
TOP_FIRST_floorplan = 2_1_floorplan.odb
TOP_FIRST_place = 3_1_place_gp_skip_io.odb
TOP_FIRST_cts = 4_1_cts.odb
TOP_FIRST_route = 5_1_grt.odb
TOP_FIRST_finish = 6_1_fill.odb
TOP_FILES_synth = 1_ mem clock_period
TOP_FILES_floorplan = 2_
TOP_FILES_place = 3_
TOP_FILES_cts = 4_
TOP_FILES_route = 5_ route.guide updated_clks
TOP_FILES_finish = 6_
top_prepare = scripts/stage_refresh.sh prepare $(TOP_WORK) $(1) $(TOP_PREVIOUS_$(1)) $(TOP_FIRST_$(1)) \
  "$(TOP_FILES_$(1))" -- $(TOP_SCRIPTS_$(1)) || { [ $$? = 10 ] && $(TOP_ORFS) clean_$(1); }
top_stamp = scripts/stage_refresh.sh stamp $(TOP_WORK) $(1) $(TOP_PREVIOUS_$(1)) -- $(TOP_SCRIPTS_$(1))

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-signoff top-orfs early-top
top-synth: $(TOP_SLICE_LEF)
	$(call top_prepare,synth)
	$(TOP_ORFS) synth
	$(call top_stamp,synth)

top-floorplan: top-synth
	$(call top_prepare,floorplan)
	$(TOP_ORFS) floorplan
	$(call top_stamp,floorplan)

top-place: top-floorplan
	$(call top_prepare,place)
	$(TOP_ORFS) place
	$(call top_stamp,place)

top-cts: top-place
	$(call top_prepare,cts)
	$(TOP_ORFS) cts
	$(call top_stamp,cts)

top-route: top-cts
	$(call top_prepare,route)
	$(TOP_ORFS) route
	$(call top_stamp,route)

# To GDS, with the slice's GDS merged in, then the ECO
top-final: top-route
	@test -n "$(TOP_SLICE_GDS)" || { echo "top-final: no slice GDS in $(TOP_SLICE_VIEWS)"; exit 1; }
	$(call top_prepare,finish)
	$(TOP_ORFS) finish
	$(call top_stamp,finish)
	$(MAKE) --no-print-directory TOP_SLICE_FROZEN=1 top-eco

# ECO on the routed top (flow/cistus_flc/eco.tcl) with sign-off's
# parasitics of the base flow's database, as the eco variant of the flow,
# which then writes its own report, netlist and GDS. It reruns when the base
# database or the ECO script is newer than the eco variant's GDS.
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/cistus_flc/eco
TOP_BASE_FINAL = $(TOP_RESULTS)/6_final.odb
TOP_BASE_PARASITICS = build/signoff/cistus_flc_base/parasitics
.PHONY: top-eco
top-eco:
	@if FLOW_VARIANT=eco scripts/stage_refresh.sh prepare $(TOP_WORK) eco finish 6_final.gds 6_ -- $(TOP_SCRIPTS_eco) \
	  && [ -e $(TOP_WORK)/stamps/eco ]; then echo "top-eco: up to date"; exit 0; fi; \
	set -e; mkdir -p $(TOP_ECO); \
	if [ ! $(TOP_BASE_PARASITICS)/slow_1p08V_125C.spef -nt $(TOP_BASE_FINAL) ]; then \
	  signoff run signoff/cistus_flc.toml -D stage=base -j $(TOP_CORES) --only parasitics --out build/signoff/cistus_flc_base || true; fi; \
	test -s $(TOP_BASE_PARASITICS)/slow_1p08V_125C.spef -a -s $(TOP_BASE_PARASITICS)/fast_1p32V_m40C.spef; \
	opens="$$($(PYTHON_EXE) flow/lib/spef_opens.py $(TOP_BASE_PARASITICS)/slow_1p08V_125C.spef)"; \
	echo "top-eco: nets with an open to reroute: $${opens:-none}"; \
	ECO_REROUTE_NETS="$$opens" CISTUS_ROOT=$(CURDIR) CISTUS_CONSTRAINTS=$(CURDIR)/constraints ECO_ODB=$(TOP_BASE_FINAL) \
	  ECO_SPEF=$(TOP_BASE_PARASITICS) ECO_OUT=$(TOP_ECO)/6_1_fill.odb ECO_SLICE_LIBS="$(TOP_SLICE_LIBS)" \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  openroad -no_splash -threads $(TOP_CORES) -exit flow/cistus_flc/eco.tcl >$(TOP_ECO)/eco.log 2>&1 || { tail -20 $(TOP_ECO)/eco.log; exit 1; }; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc; \
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	scripts/stage_refresh.sh stamp $(TOP_WORK) eco finish -- $(TOP_SCRIPTS_eco)

# Full sign-off of the top, on the synthesized netlist, the routed (eco)
# database and the GDS that top-final leaves
top-signoff: top-final
	signoff run signoff/cistus_flc.toml -j $(TOP_CORES) --record --out build/signoff/cistus_flc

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
	echo "read_db $(TOP_ECO)/6_final.odb; write_def $(TOP_IMAGE_DIR)/final.def" | openroad -no_splash -threads $(TOP_CORES) -exit
	IMAGE_WIDTH=1200 IMAGE_HEIGHT=260 $(PYTHON_EXE) flow/lib/layout_image.py $(TOP_IMAGE_DIR)/final.def \
	  doc/images/cistus_flc_layout.png $(TOP_LEFS)

top-ir-map:
	$(PYTHON_EXE) flow/lib/ir_map.py $(TOP_IR_CSV) doc/images/cistus_flc_ir_$(IR_MAP).png 1.2 600 $(IR_MAP_SCALE_MV)

# Drop estimate of the top's grid on a database from the floorplan onwards,
# with the slices and buffer SRAMs at the power of the last sign-off runs
# (flow/lib/ir_estimate.tcl); sign-off's ir check is the one that counts
TOP_IR_DB ?= $(TOP_RESULTS)/2_floorplan.odb
TOP_IR_SLICE_W ?= 0.0599434
TOP_IR_SRAM_W ?= 0.0075
top_ir_taps = $(shell $(PYTHON_EXE) -c "import tomllib; \
  print(' '.join(f'{x} {y}' for _, x, y in tomllib.load(open('signoff/cistus_flc.toml', 'rb'))['power']['sources']['$(1)']))")
.PHONY: top-ir-estimate
top-ir-estimate:
	mkdir -p $(TOP_SCRATCH)/ir_estimate
	IR_DB=$(TOP_IR_DB) IR_OUT=$(TOP_SCRATCH)/ir_estimate \
	  IR_POWER="$(foreach s,0 1 2 3,u_slice$(s) $(TOP_IR_SLICE_W)) $(foreach h,low high,u_packet_buffer.u_sram_$(h).u_macro $(TOP_IR_SRAM_W))" \
	  IR_TAPS_VDD="$(call top_ir_taps,VDD)" IR_TAPS_VSS="$(call top_ir_taps,VSS)" \
	  openroad -no_splash -threads $(TOP_CORES) -exit flow/lib/ir_estimate.tcl >$(TOP_SCRATCH)/ir_estimate/ir.log
	grep -A8 "IR report" $(TOP_SCRATCH)/ir_estimate/ir.log | grep "Net  \|Worstcase IR\|Percentage"
	grep -h "^u_slice" $(TOP_SCRATCH)/ir_estimate/*.voltage.csv
