# cistus-FLC build: ORFS flows of the slice and the top, checks and sign-off

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
export FLOW_HOME PDK_ROOT PYTHON_EXE

OPENROAD ?= openroad -no_splash -threads $(NUM_CORES) -exit

# Slice flow
SLICE_WORK ?= $(CURDIR)/build/cistus_slice
SLICE_CONFIG = $(CURDIR)/flow/cistus_slice/config.mk
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/cistus_slice/base
SLICE_PLACED = $(SLICE_RESULTS)/3_place.odb
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES)

# ORFS restarts a stage when its input database is newer than its result,
# but it does not see the slice's own hook scripts. A stage whose scripts are
# newer than its first result is cleaned first, and the later stages follow
# by date.
SLICE_FLOW_DIR = flow/cistus_slice
SLICE_SCRIPTS_floorplan = $(addprefix $(SLICE_FLOW_DIR)/,floorplan.tcl macros.tcl keepout.tcl pdn.tcl) \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/tracks.tcl
SLICE_SCRIPTS_place = $(addprefix $(SLICE_FLOW_DIR)/,placement.tcl detail_place.tcl scan.tcl route.tcl) \
  flow/lib/place.tcl flow/lib/scan.tcl flow/lib/fastroute.tcl
SLICE_SCRIPTS_cts = $(addprefix $(SLICE_FLOW_DIR)/,clock_prepare.tcl clock.tcl) flow/lib/clock.tcl flow/lib/place.tcl \
  constraints/cistus_slice_flow.sdc constraints/cistus_slice_func.sdc
SLICE_SCRIPTS_route = $(SLICE_FLOW_DIR)/route.tcl flow/lib/fastroute.tcl
SLICE_FIRST_floorplan = 2_1_floorplan.odb
SLICE_FIRST_place = 3_1_place_gp_skip_io.odb
SLICE_FIRST_cts = 4_1_cts.odb
SLICE_FIRST_route = 5_1_grt.odb
slice_restart = if [ -e $(SLICE_RESULTS)/$(SLICE_FIRST_$(1)) ] && \
  [ -n "$$(find $(SLICE_SCRIPTS_$(1)) -newer $(SLICE_RESULTS)/$(SLICE_FIRST_$(1)))" ]; then \
  echo "slice: scripts of $(1) changed, restarting it"; $(SLICE_ORFS) clean_$(1); fi

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-orfs
slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(call slice_restart,floorplan)
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	$(call slice_restart,place)
	$(SLICE_ORFS) place
	$(MAKE) --no-print-directory slice-check-placed

slice-cts: slice-place
	$(call slice_restart,cts)
	$(SLICE_ORFS) cts

slice-route: slice-cts
	$(call slice_restart,route)
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish
	$(MAKE) --no-print-directory slice-eco

# ECO on the routed slice with sign-off's parasitics of the base flow's
# database, as the eco variant of the flow, which then writes its own
# report, netlist and GDS. It reruns when the base database or the ECO
# script is newer than the eco variant's GDS.
SLICE_ECO = $(SLICE_WORK)/results/ihp-sg13g2/cistus_slice/eco
SLICE_BASE_FINAL = $(SLICE_RESULTS)/6_final.odb
SLICE_BASE_PARASITICS = build/signoff/cistus_slice_base/parasitics
.PHONY: slice-eco
slice-eco:
	@if [ -e $(SLICE_ECO)/6_final.gds ] && [ $(SLICE_ECO)/6_final.gds -nt $(SLICE_BASE_FINAL) ] && \
	  [ $(SLICE_ECO)/6_final.gds -nt flow/cistus_slice/eco.tcl ]; then echo "slice-eco: up to date"; exit 0; fi; \
	set -e; mkdir -p $(SLICE_ECO); \
	if [ ! $(SLICE_BASE_PARASITICS)/slow_1p08V_125C.spef -nt $(SLICE_BASE_FINAL) ]; then \
	  signoff run signoff/cistus_slice.toml -D stage=base -j 4 --only parasitics --out build/signoff/cistus_slice_base; fi; \
	CISTUS_ROOT=$(CURDIR) CISTUS_CONSTRAINTS=$(CURDIR)/constraints ECO_ODB=$(SLICE_BASE_FINAL) \
	  ECO_SPEF=$(SLICE_BASE_PARASITICS) ECO_OUT=$(SLICE_ECO)/6_1_fill.odb \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  $(OPENROAD) flow/cistus_slice/eco.tcl >$(SLICE_ECO)/eco.log 2>&1 || { tail -20 $(SLICE_ECO)/eco.log; exit 1; }; \
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO)/6_1_fill.sdc; \
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Views of the routed slice for the top, one openroad session a corner.
# Parasitics are sign-off's of each corner where its run is newer than the
# routed database, and otherwise the flow's own nominal extraction.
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

.PHONY: slice-views
slice-views: slice-final
	mkdir -p $(SLICE_VIEWS)
	@set -e; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SLICE_VIEW_LIBS_slow)"; spef=$(SLICE_VIEW_SPEF_slow);; \
	    typ) libs="$(SLICE_VIEW_LIBS_typ)"; spef=$(SLICE_VIEW_SPEF_typ);; \
	    fast) libs="$(SLICE_VIEW_LIBS_fast)"; spef=$(SLICE_VIEW_SPEF_fast);; esac; \
	  spef=$(SLICE_SIGNOFF)/parasitics/$$spef; \
	  if [ ! $$spef -nt $(SLICE_FINAL) ]; then \
	    echo "slice-views: no sign-off parasitics for $$corner newer than the database, using 6_final.spef (nominal)"; \
	    spef=$(SLICE_RESULTS)/6_final.spef; fi; \
	  echo "slice-views: $$corner from $$spef"; \
	  CISTUS_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_SPEF=$$spef VIEW_ODB=$(SLICE_FINAL) \
	    VIEW_DIR=$(SLICE_VIEWS) $(OPENROAD) flow/cistus_slice/views.tcl >$(SLICE_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_VIEWS)/$$corner.log; exit 1; }; \
	  grep -m 1 -E "^ +[0-9.]+ +[0-9.]+ latency" $(SLICE_VIEWS)/$$corner.log | sed "s/^/  clk pin to sinks, min and max: /"; \
	done
	ls -l $(SLICE_VIEWS)

# Full sign-off of the slice, on the synthesised netlist, the routed
# database and the GDS that slice-final leaves
.PHONY: slice-signoff
slice-signoff: slice-final
	signoff run signoff/cistus_slice.toml --out $(SLICE_SIGNOFF)

# IR drop of VDD over the virus window, from the last full sign-off run
.PHONY: slice-ir-map
slice-ir-map:
	$(PYTHON_EXE) flow/lib/ir_map.py $(SLICE_SIGNOFF)/ir/VDD.voltage.csv doc/images/cistus_slice_ir_before.png 1.2 480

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

# Both levels from RTL to GDS, their sign-off runs and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
