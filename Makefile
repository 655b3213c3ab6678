# cistus-FLC build: ORFS flows of the slice and the top, checks and sign-off

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
SIGNOFF_CORES ?= 4
export FLOW_HOME PDK_ROOT PYTHON_EXE

OPENROAD ?= openroad -no_splash -threads $(NUM_CORES) -exit

# Slice flow
SLICE_WORK ?= $(CURDIR)/build/cistus_slice
SLICE_CONFIG = $(CURDIR)/flow/cistus_slice/config.mk
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/cistus_slice/base
SLICE_PLACED = $(SLICE_RESULTS)/3_place.odb
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES)

# Stage inputs
# ORFS follows file dates, and does not see the slice's own hook scripts.
# scripts/stage_refresh.sh keeps a content stamp of each stage's inputs: a
# stage whose inputs are unchanged keeps its results (touched into order), a
# changed one is cleaned, and the later stages follow by date.
SLICE_FLOW_DIR = flow/cistus_slice
SLICE_SCRIPTS_synth = $(SLICE_VERILOG) $(SLICE_FLOW_DIR)/config.mk \
  constraints/cistus_slice_flow.sdc constraints/cistus_slice_func.sdc
SLICE_SCRIPTS_floorplan = $(addprefix $(SLICE_FLOW_DIR)/,floorplan.tcl macros.tcl keepout.tcl pdn.tcl) \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/tracks.tcl
SLICE_SCRIPTS_place = $(addprefix $(SLICE_FLOW_DIR)/,placement.tcl scan.tcl route.tcl) \
  flow/lib/detail_place.tcl flow/lib/place.tcl flow/lib/ties.tcl flow/lib/scan.tcl flow/lib/fastroute.tcl
SLICE_SCRIPTS_cts = $(addprefix $(SLICE_FLOW_DIR)/,clock_prepare.tcl clock.tcl) flow/lib/clock.tcl flow/lib/place.tcl
SLICE_SCRIPTS_route = $(addprefix $(SLICE_FLOW_DIR)/,global_route.tcl route.tcl) flow/lib/fastroute.tcl flow/lib/antenna.tcl flow/lib/clock.tcl
SLICE_SCRIPTS_finish =
SLICE_SCRIPTS_eco = $(SLICE_FLOW_DIR)/eco.tcl flow/lib/antenna.tcl flow/lib/place.tcl flow/lib/eco.tcl
SLICE_VERILOG := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/cistus_slice.json'))['files']))")
SLICE_PREVIOUS_synth = -
SLICE_PREVIOUS_floorplan = synth
SLICE_PREVIOUS_place = floorplan
SLICE_PREVIOUS_cts = place
SLICE_PREVIOUS_route = cts
SLICE_PREVIOUS_finish = route
SLICE_PREVIOUS_eco = finish
SLICE_FIRST_synth = 1_1_yosys_canonicalize.rtlil
SLICE_FIRST_floorplan = 2_1_floorplan.odb
SLICE_FIRST_place = 3_1_place_gp_skip_io.odb
SLICE_FIRST_cts = 4_1_cts.odb
SLICE_FIRST_route = 5_1_grt.odb
SLICE_FIRST_finish = 6_1_fill.odb
SLICE_FILES_synth = 1_ mem clock_period
SLICE_FILES_floorplan = 2_
SLICE_FILES_place = 3_
SLICE_FILES_cts = 4_
SLICE_FILES_route = 5_ route.guide updated_clks
SLICE_FILES_finish = 6_
slice_prepare = scripts/stage_refresh.sh prepare $(SLICE_WORK) $(1) $(SLICE_PREVIOUS_$(1)) $(SLICE_FIRST_$(1)) \
  "$(SLICE_FILES_$(1))" -- $(SLICE_SCRIPTS_$(1)) || { [ $$? = 10 ] && $(SLICE_ORFS) clean_$(1); }
slice_stamp = scripts/stage_refresh.sh stamp $(SLICE_WORK) $(1) $(SLICE_PREVIOUS_$(1)) -- $(SLICE_SCRIPTS_$(1))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-orfs
slice-synth:
	$(call slice_prepare,synth)
	$(SLICE_ORFS) synth
	$(call slice_stamp,synth)

slice-floorplan: slice-synth
	$(call slice_prepare,floorplan)
	$(SLICE_ORFS) floorplan
	$(call slice_stamp,floorplan)

slice-place: slice-floorplan
	$(call slice_prepare,place)
	$(SLICE_ORFS) place
	$(call slice_stamp,place)
	$(MAKE) --no-print-directory slice-check-placed

slice-cts: slice-place
	$(call slice_prepare,cts)
	$(SLICE_ORFS) cts
	$(call slice_stamp,cts)

slice-route: slice-cts
	$(call slice_prepare,route)
	$(SLICE_ORFS) route
	$(call slice_stamp,route)

slice-final: slice-route
	$(call slice_prepare,finish)
	$(SLICE_ORFS) finish
	$(call slice_stamp,finish)
	$(MAKE) --no-print-directory slice-eco

# ECO on the routed slice with sign-off's parasitics of the base flow's
# database, as the eco variant of the flow, which then writes its own
# report, netlist and GDS. It reruns when the ECO script or an earlier stage
# changed.
SLICE_ECO = $(SLICE_WORK)/results/ihp-sg13g2/cistus_slice/eco
SLICE_BASE_FINAL = $(SLICE_RESULTS)/6_final.odb
SLICE_BASE_PARASITICS = build/signoff/cistus_slice_base/parasitics
.PHONY: slice-eco
slice-eco:
	@if FLOW_VARIANT=eco scripts/stage_refresh.sh prepare $(SLICE_WORK) eco finish 6_final.gds 6_ -- $(SLICE_SCRIPTS_eco) \
	  && [ -e $(SLICE_WORK)/stamps/eco ]; then echo "slice-eco: up to date"; exit 0; fi; \
	set -e; mkdir -p $(SLICE_ECO); \
	if [ ! $(SLICE_BASE_PARASITICS)/slow_1p08V_125C.spef -nt $(SLICE_BASE_FINAL) ]; then \
	  signoff run signoff/cistus_slice.toml -D stage=base -j 4 --only parasitics --out build/signoff/cistus_slice_base || true; fi; \
	test -s $(SLICE_BASE_PARASITICS)/slow_1p08V_125C.spef -a -s $(SLICE_BASE_PARASITICS)/fast_1p32V_m40C.spef; \
	opens="$$($(PYTHON_EXE) flow/lib/spef_opens.py $(SLICE_BASE_PARASITICS)/slow_1p08V_125C.spef)"; \
	echo "slice-eco: nets with an open to reroute: $${opens:-none}"; \
	ECO_REROUTE_NETS="$$opens" CISTUS_ROOT=$(CURDIR) CISTUS_CONSTRAINTS=$(CURDIR)/constraints ECO_ODB=$(SLICE_BASE_FINAL) \
	  ECO_SPEF=$(SLICE_BASE_PARASITICS) ECO_OUT=$(SLICE_ECO)/6_1_fill.odb \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  $(OPENROAD) flow/cistus_slice/eco.tcl >$(SLICE_ECO)/eco.log 2>&1 || { tail -20 $(SLICE_ECO)/eco.log; exit 1; }; \
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO)/6_1_fill.sdc; \
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	scripts/stage_refresh.sh stamp $(SLICE_WORK) eco finish -- $(SLICE_SCRIPTS_eco)

# Views of the routed slice for the top, one openroad session a corner,
# each with sign-off's parasitics of its corner, extracted from the final
# (eco) database when they are older than it. The folder also takes the
# slice's GDS, so that it holds everything that the top reads.
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_FINAL = $(SLICE_ECO)/6_final.odb
SLICE_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SLICE_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
SLICE_VIEW_LIBS_slow = $(SLICE_CELL_LIB)_slow_1p08V_125C.lib $(SLICE_SRAM_LIB)_slow_1p08V_125C.lib
SLICE_VIEW_LIBS_typ = $(SLICE_CELL_LIB)_typ_1p20V_25C.lib $(SLICE_SRAM_LIB)_typ_1p20V_25C.lib
SLICE_VIEW_LIBS_fast = $(SLICE_CELL_LIB)_fast_1p32V_m40C.lib $(SLICE_SRAM_LIB)_fast_1p32V_m55C.lib
SLICE_VIEW_SPEF_slow = slow_1p08V_125C.spef
SLICE_VIEW_SPEF_typ = typ_1p20V_25C.spef
SLICE_VIEW_SPEF_fast = fast_1p32V_m40C.spef
SLICE_SIGNOFF = build/signoff/cistus_slice
SLICE_VIEW_PARASITICS = build/signoff/cistus_slice_final

.PHONY: slice-views
slice-views:
	@test -e $(SLICE_FINAL) || { echo "slice-views: no $(SLICE_FINAL), run make slice-final first"; exit 1; }
	mkdir -p $(SLICE_VIEWS)
	@set -e; if [ ! $(SLICE_VIEW_PARASITICS)/parasitics/$(SLICE_VIEW_SPEF_slow) -nt $(SLICE_FINAL) ]; then \
	  signoff run signoff/cistus_slice.toml -j 4 --only parasitics --out $(SLICE_VIEW_PARASITICS); fi; \
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SLICE_VIEW_LIBS_slow)"; spef=$(SLICE_VIEW_SPEF_slow);; \
	    typ) libs="$(SLICE_VIEW_LIBS_typ)"; spef=$(SLICE_VIEW_SPEF_typ);; \
	    fast) libs="$(SLICE_VIEW_LIBS_fast)"; spef=$(SLICE_VIEW_SPEF_fast);; esac; \
	  spef=$(SLICE_VIEW_PARASITICS)/parasitics/$$spef; \
	  test -s $$spef || { echo "slice-views: no $$spef"; exit 1; }; \
	  echo "slice-views: $$corner from $$spef"; \
	  CISTUS_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_SPEF=$$spef VIEW_ODB=$(SLICE_FINAL) \
	    VIEW_DIR=$(SLICE_VIEWS) $(OPENROAD) flow/cistus_slice/views.tcl >$(SLICE_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_VIEWS)/$$corner.log; exit 1; }; \
	  grep -m 1 -E "^ +[0-9.]+ +[0-9.]+ latency" $(SLICE_VIEWS)/$$corner.log | sed "s/^/  clk pin to sinks, min and max: /"; \
	done
	cp $(SLICE_ECO)/6_final.gds $(SLICE_VIEWS)/6_final.gds
	ls -l $(SLICE_VIEWS)

# Full sign-off of the slice, on the synthesised netlist, the routed
# database and the GDS that slice-final leaves
.PHONY: slice-signoff
slice-signoff:
	signoff run signoff/cistus_slice.toml -j $(SIGNOFF_CORES) --record --out $(SLICE_SIGNOFF)

# IR drop of VDD over the virus window, from the last full sign-off run, as
# doc/images/cistus_slice_ir_$(IR_MAP).png: "before" is the first pass, "after"
# the grid of run 055
IR_MAP ?= after
# the 0.8% limit of a level, marked on the colour scale
IR_MAP_SCALE_MV ?= 9.6
.PHONY: slice-ir-map
slice-ir-map:
	$(PYTHON_EXE) flow/lib/ir_map.py $(SLICE_SIGNOFF)/ir/VDD.voltage.csv doc/images/cistus_slice_ir_$(IR_MAP).png 1.2 480 $(IR_MAP_SCALE_MV)

# Any other ORFS target of the slice, e.g. make slice-orfs TARGET=gui_place
slice-orfs:
	$(SLICE_ORFS) $(TARGET)

# Placed slice: no unconstrained endpoint, no SDC name that matches nothing,
# legal macros and every supply pin connected, in both modes
.PHONY: slice-check-placed
SLICE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
slice-check-placed:
	CHECK_ODB=$(SLICE_PLACED) CHECK_LIBS="$(SLICE_SLOW_LIBS)" CHECK_LAYOUT=1 \
	  CHECK_SDC=constraints/cistus_slice_func.sdc $(OPENROAD) flow/lib/check_placed.tcl
	CHECK_ODB=$(SLICE_PLACED) CHECK_LIBS="$(SLICE_SLOW_LIBS)" \
	  CHECK_SDC=constraints/cistus_slice_shift.sdc $(OPENROAD) flow/lib/check_placed.tcl

# Floorplan and scan targets of the placed slice
FLOORPLAN_CHECK = $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	CHECK_ODB=$(SLICE_PLACED) CHECK_CONFIG=$(SLICE_CONFIG) $(FLOORPLAN_CHECK)

# Passes only when the check rejects a faulty copy of the placed slice and
# faulty settings (tests/cases/floorplan_bad)
BAD_FLOORPLAN = build/flow_slice/bad
check-floorplan-bad:
	mkdir -p $(BAD_FLOORPLAN)
	CHECK_ODB=$(SLICE_PLACED) BAD_ODB=$(BAD_FLOORPLAN)/placed_bad.odb $(OPENROAD) tests/cases/floorplan_bad/make_bad.tcl
	if CHECK_ODB=$(BAD_FLOORPLAN)/placed_bad.odb CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  $(FLOORPLAN_CHECK) >$(BAD_FLOORPLAN)/check.log 2>&1; then \
	  cat $(BAD_FLOORPLAN)/check.log; echo "check_floorplan accepted the faulty floorplan"; exit 1; \
	fi
	grep FAIL $(BAD_FLOORPLAN)/check.log
	@echo "check_floorplan rejected the faulty floorplan, as it must"

# Picture of the placed slice
.PHONY: slice-image
SLICE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
slice-image:
	mkdir -p build/flow_slice/image
	echo "read_db $(SLICE_PLACED); write_def build/flow_slice/image/place.def" | $(OPENROAD)
	IMAGE_WIDTH=1200 IMAGE_HEIGHT=720 $(PYTHON_EXE) flow/lib/layout_image.py build/flow_slice/image/place.def \
	  doc/images/cistus_slice_place.png $(SLICE_LEFS)

# Early sign-off of the slice's constraints on its placed database
.PHONY: early-slice
early-slice:
	signoff run signoff/cistus_slice.toml --early $(SLICE_PLACED) --out build/signoff/cistus_slice.early

.PHONY: ci
ci:
	bash scripts/ci.sh

-include flow/cistus_flc/rules.mk

# The project's own simulation, timing and layout checks
-include scripts/checks.mk
-include scripts/layout_checks.mk
-include scripts/ir.mk
-include scripts/handoff.mk

# Both levels from RTL to GDS, their sign-off runs and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
