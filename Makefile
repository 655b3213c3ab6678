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

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-orfs
slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	$(SLICE_ORFS) place
	$(MAKE) --no-print-directory slice-check-placed

slice-cts: slice-place
	$(SLICE_ORFS) cts

slice-route: slice-cts
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish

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
