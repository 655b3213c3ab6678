# Clock, flat timing and layout checks of the project's own, beside sign-off

PHYSICAL_WORK ?= $(CURDIR)/build/checks_layout
PHYSICAL_THREADS ?= 4
PHYSICAL_OPENROAD = openroad -no_splash -threads $(PHYSICAL_THREADS) -exit
PHYSICAL_STA = sta -no_splash -threads $(PHYSICAL_THREADS) -exit
PHYSICAL_SLICE_RESULTS = $(CURDIR)/build/cistus_slice/results/ihp-sg13g2/cistus_slice/base
PHYSICAL_TOP_RESULTS = $(CURDIR)/build/cistus_flc/results/ihp-sg13g2/cistus_flc/base
# The final databases are the eco variants of both flows
PHYSICAL_RESULTS_cistus_slice = $(CURDIR)/build/cistus_slice/results/ihp-sg13g2/cistus_slice/eco
PHYSICAL_RESULTS_cistus_flc = $(CURDIR)/build/cistus_flc/results/ihp-sg13g2/cistus_flc/eco
PHYSICAL_SLICE_VIEWS = $(CURDIR)/build/cistus_flc/slice_views
PHYSICAL_SIGNOFF = $(CURDIR)/build/signoff

# Liberty by corner
PHYSICAL_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
PHYSICAL_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
PHYSICAL_LIBS_slow = $(PHYSICAL_CELL_LIBS)_slow_1p08V_125C.lib $(PHYSICAL_SRAM_LIBS)_slow_1p08V_125C.lib
PHYSICAL_LIBS_fast = $(PHYSICAL_CELL_LIBS)_fast_1p32V_m40C.lib $(PHYSICAL_SRAM_LIBS)_fast_1p32V_m55C.lib
PHYSICAL_SPEF_slow = slow_1p08V_125C.spef
PHYSICAL_SPEF_fast = fast_1p32V_m40C.spef

# The level, its database and its SPEF. The final database is the default, and
# with it the slow SPEF that sign-off extracted, also when it is named on the
# command line by a relative path (make signoff read run 058's with
# estimated wires); any other database is read with estimated wires unless
# SPEF is given too.
LEVEL ?= cistus_slice
DB ?= $(PHYSICAL_RESULTS_$(LEVEL))/6_final.odb
SPEF ?= $(if $(filter $(PHYSICAL_RESULTS_$(LEVEL))/6_final.odb,$(abspath $(DB))),$(wildcard $(PHYSICAL_SIGNOFF)/$(LEVEL)/parasitics/$(PHYSICAL_SPEF_slow)))

# Clock insertion, skew and clock-pin slew. The top's flat skew takes the
# slice's insertion from the figures of the slice's last report.
CLOCK_SDC ?= constraints/$(LEVEL)_func.sdc
CLOCK_SLICE_FIGURES = $(PHYSICAL_WORK)/clock_cistus_slice.txt
CLOCK_VIEWS_cistus_flc = $(PHYSICAL_SLICE_VIEWS)/cistus_slice_$(1).lib
CLOCK_WORK = $(PHYSICAL_WORK)/clock

# One report: database, SPEF, SDC, figures file, corner, mode
CLOCK_REPORT = CLOCK_LEVEL=$(LEVEL) CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(3) CLOCK_FIGURES=$(4) \
  CLOCK_CORNER=$(5) CLOCK_MODE=$(6) CLOCK_LIBS="$(PHYSICAL_LIBS_$(5)) $(call CLOCK_VIEWS_$(LEVEL),$(5))" \
  $(PHYSICAL_OPENROAD) scripts/clock_report.tcl

.PHONY: clock-report clock-slew clock-report-bad
clock-report:
	mkdir -p $(PHYSICAL_WORK)
	$(call CLOCK_REPORT,$(DB),$(SPEF),$(CLOCK_SDC),$(CLOCK_SLICE_FIGURES),slow,func)

# Clock-pin slew in both modes at both corners, where an SDC limits it. Only
# the final database comes with sign-off's SPEF of each corner.
CLOCK_CORNER_SPEF = $(if $(filter $(PHYSICAL_RESULTS_$(LEVEL))/6_final.odb,$(DB)),$(wildcard $(PHYSICAL_SIGNOFF)/$(LEVEL)/parasitics/$(PHYSICAL_SPEF_$(1))))
clock-slew:
	mkdir -p $(CLOCK_WORK)
	@status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  CLOCK_SLEW_ONLY=1 $(call CLOCK_REPORT,$(DB),$(call CLOCK_CORNER_SPEF,$(corner)),constraints/$(LEVEL)_$(mode).sdc,,$(corner),$(mode)) \
	    >$(CLOCK_WORK)/$(LEVEL)_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(FAIL|note:|clock_report|corner|parasitics|clock-pin|worst clock)' $(CLOCK_WORK)/$(LEVEL)_$(mode)_$(corner).log;)) \
	exit $$status

# Passes only when the report rejects a slice whose leaf clock buffer was made
# a delay cell, and a clock-path slew limit that the tree does not meet
CLOCK_BAD = $(PHYSICAL_WORK)/clock_bad
CLOCK_BAD_SOURCE ?= $(PHYSICAL_SLICE_RESULTS)/4_cts.odb
clock-report-bad: LEVEL = cistus_slice
clock-report-bad:
	mkdir -p $(CLOCK_BAD)
	cp $(CLOCK_BAD_SOURCE) $(CLOCK_BAD)/skewed.odb
	BAD_ODB=$(CLOCK_BAD)/skewed.odb $(PHYSICAL_OPENROAD) tests/cases/clock_report_bad/make_bad.tcl
	if $(call CLOCK_REPORT,$(CLOCK_BAD)/skewed.odb,,$(CLOCK_SDC),,slow,func) >$(CLOCK_BAD)/skew.log 2>&1; then \
	  cat $(CLOCK_BAD)/skew.log; echo "clock_report accepted a skewed tree"; exit 1; \
	fi
	grep "FAIL slice skew" $(CLOCK_BAD)/skew.log
	if $(call CLOCK_REPORT,$(CLOCK_BAD_SOURCE),,tests/cases/clock_report_bad/slew_limit.sdc,,slow,func) >$(CLOCK_BAD)/slew.log 2>&1; then \
	  cat $(CLOCK_BAD)/slew.log; echo "clock_report accepted a clock slew over its limit"; exit 1; \
	fi
	grep -m 1 "FAIL clock slew" $(CLOCK_BAD)/slew.log
	@echo "clock_report rejected the skewed tree and the slew limit, as it must"

# Flat timing of the top with its slices, one sta session per corner and mode
FLAT_WORK = $(PHYSICAL_WORK)/flat
FLAT_TOP_NETLIST ?= $(PHYSICAL_SIGNOFF)/cistus_flc/layout/final.v
FLAT_SLICE_NETLIST ?= $(PHYSICAL_SIGNOFF)/cistus_slice/layout/final.v
FLAT_TOP_PARASITICS ?= $(PHYSICAL_SIGNOFF)/cistus_flc/parasitics
FLAT_SLICE_PARASITICS ?= $(PHYSICAL_SIGNOFF)/cistus_slice/parasitics
FLAT_DRY_RUN ?= 0
FLAT_CORNERS = slow fast
FLAT_MODES = func shift

# One session: corner, mode, top netlist, slice netlist, top SPEF, slice SPEF, dry run, log
FLAT_SESSION = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(PHYSICAL_LIBS_$(1))" FLAT_SDC=constraints/cistus_flc_$(2).sdc \
  FLAT_TOP_NETLIST=$(3) FLAT_SLICE_NETLIST=$(4) FLAT_TOP_SPEF=$(5) FLAT_SLICE_SPEF=$(6) FLAT_DRY_RUN=$(7) \
  $(PHYSICAL_STA) scripts/flat_timing.tcl >$(8) 2>&1
FLAT_SUMMARY = grep -E '^(FAIL|note:|flat_timing|setup|hold|slice drivers|top drivers)' $(1) | cut -c1-240

.PHONY: flat-timing flat-dry-inputs flat-timing-dry flat-timing-bad
flat-timing:
	mkdir -p $(FLAT_WORK)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call FLAT_SESSION,$(corner),$(mode),$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_PARASITICS)/$(PHYSICAL_SPEF_$(corner)),$(FLAT_SLICE_PARASITICS)/$(PHYSICAL_SPEF_$(corner)),$(FLAT_DRY_RUN),$(FLAT_WORK)/$(mode)_$(corner).log) || status=1; \
	  $(call FLAT_SUMMARY,$(FLAT_WORK)/$(mode)_$(corner).log);)) \
	exit $$status

# Before the routed databases exist: netlists and estimated SPEF from the
# latest database of each level, with the slow corner's wires at both corners
FLAT_DRY = $(PHYSICAL_WORK)/flat_dry
FLAT_DRY_SLICE_DB ?= $(firstword $(wildcard $(PHYSICAL_SLICE_RESULTS)/4_cts.odb) $(PHYSICAL_SLICE_RESULTS)/3_place.odb)
FLAT_DRY_TOP_DB ?= $(firstword $(wildcard $(PHYSICAL_TOP_RESULTS)/4_cts.odb $(PHYSICAL_TOP_RESULTS)/3_place.odb) $(PHYSICAL_TOP_RESULTS)/2_floorplan.odb)
FLAT_ESTIMATE = ESTIMATE_LIBS="$(PHYSICAL_LIBS_slow)" $(PHYSICAL_OPENROAD) tests/cases/flat_timing_bad/estimate.tcl

flat-dry-inputs:
	mkdir -p $(FLAT_DRY)
	ESTIMATE_DB=$(FLAT_DRY_SLICE_DB) ESTIMATE_NETLIST=$(FLAT_DRY)/slice.v ESTIMATE_SPEF=$(FLAT_DRY)/slice.spef \
	  $(FLAT_ESTIMATE) >$(FLAT_DRY)/slice_estimate.log 2>&1 || (tail -20 $(FLAT_DRY)/slice_estimate.log; exit 1)
	ESTIMATE_DB=$(FLAT_DRY_TOP_DB) ESTIMATE_NETLIST=$(FLAT_DRY)/top.v ESTIMATE_SPEF=$(FLAT_DRY)/top.spef \
	  $(FLAT_ESTIMATE) >$(FLAT_DRY)/top_estimate.log 2>&1 || (tail -20 $(FLAT_DRY)/top_estimate.log; exit 1)
	@echo "dry-run inputs from $(FLAT_DRY_SLICE_DB) and $(FLAT_DRY_TOP_DB)"

flat-timing-dry: flat-dry-inputs
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call FLAT_SESSION,$(corner),$(mode),$(FLAT_DRY)/top.v,$(FLAT_DRY)/slice.v,$(FLAT_DRY)/top.spef,$(FLAT_DRY)/slice.spef,1,$(FLAT_DRY)/$(mode)_$(corner).log) || status=1; \
	  $(call FLAT_SUMMARY,$(FLAT_DRY)/$(mode)_$(corner).log);)) \
	exit $$status

# Passes only when flat_timing refuses missing and estimated SPEF outside a dry
# run, and finds the slice nets that a SPEF left out
FLAT_BAD = $(PHYSICAL_WORK)/flat_bad
flat-timing-bad: flat-dry-inputs
	mkdir -p $(FLAT_BAD)
	if $(call FLAT_SESSION,slow,func,$(FLAT_DRY)/top.v,$(FLAT_DRY)/slice.v,$(FLAT_BAD)/missing.spef,$(FLAT_BAD)/missing.spef,0,$(FLAT_BAD)/missing.log); then \
	  cat $(FLAT_BAD)/missing.log; echo "flat_timing passed without SPEF"; exit 1; \
	fi
	grep "FAIL FLAT_TOP_SPEF .* not available" $(FLAT_BAD)/missing.log
	if $(call FLAT_SESSION,slow,func,$(FLAT_DRY)/top.v,$(FLAT_DRY)/slice.v,$(FLAT_DRY)/top.spef,$(FLAT_DRY)/slice.spef,0,$(FLAT_BAD)/estimated.log); then \
	  cat $(FLAT_BAD)/estimated.log; echo "flat_timing passed on estimated SPEF"; exit 1; \
	fi
	grep "FAIL .* holds estimated parasitics" $(FLAT_BAD)/estimated.log
	awk '/^\*D_NET/ { nets++; if (nets <= 3) skipping = 1 } skipping { if (/^\*END/) skipping = 0; next } { print }' \
	  $(FLAT_DRY)/slice.spef >$(FLAT_BAD)/slice_short.spef
	if $(call FLAT_SESSION,slow,func,$(FLAT_DRY)/top.v,$(FLAT_DRY)/slice.v,$(FLAT_DRY)/top.spef,$(FLAT_BAD)/slice_short.spef,1,$(FLAT_BAD)/unannotated.log); then \
	  cat $(FLAT_BAD)/unannotated.log; echo "flat_timing passed with nets missing from the slice's SPEF"; exit 1; \
	fi
	grep "FAIL .* drivers lack parasitics" $(FLAT_BAD)/unannotated.log | cut -c1-240
	@echo "flat_timing refused the missing, estimated and incomplete SPEF, as it must"

# Utilization, counts, pins, channels and TopMetal2 spacing
LAYOUT_SLICE_DB ?= $(PHYSICAL_RESULTS_cistus_slice)/6_final.odb
LAYOUT_CHECK = LAYOUT_SLICE_DB=$(LAYOUT_SLICE_DB) $(PHYSICAL_OPENROAD) scripts/check_layout.tcl

.PHONY: check-layout check-layout-bad
check-layout:
	mkdir -p $(PHYSICAL_WORK)/layout
	LAYOUT_LEVEL=$(LEVEL) LAYOUT_DB=$(DB) LAYOUT_SCRATCH=$(PHYSICAL_WORK)/layout $(LAYOUT_CHECK)

# Passes only when the check rejects a slice with pins off the plan, and a top
# with a 40 um channel, a TopMetal2 wire 3 um from a strap, a strap across a
# tap and a rail without its north taps
LAYOUT_BAD = $(PHYSICAL_WORK)/layout_bad
LAYOUT_BAD_SLICE_SOURCE ?= $(PHYSICAL_SLICE_RESULTS)/3_place.odb
LAYOUT_BAD_TOP_SOURCE ?= $(PHYSICAL_TOP_RESULTS)/2_floorplan.odb
check-layout-bad:
	mkdir -p $(LAYOUT_BAD)
	cp $(LAYOUT_BAD_SLICE_SOURCE) $(LAYOUT_BAD)/slice_bad.odb
	cp $(LAYOUT_BAD_TOP_SOURCE) $(LAYOUT_BAD)/top_bad.odb
	BAD_ODB=$(LAYOUT_BAD)/slice_bad.odb $(PHYSICAL_OPENROAD) tests/cases/layout_bad/make_bad_slice.tcl
	BAD_ODB=$(LAYOUT_BAD)/top_bad.odb CISTUS_ROOT=$(CURDIR) $(PHYSICAL_OPENROAD) tests/cases/layout_bad/make_bad_top.tcl
	if LAYOUT_LEVEL=cistus_slice LAYOUT_DB=$(LAYOUT_BAD)/slice_bad.odb LAYOUT_SCRATCH=$(LAYOUT_BAD) \
	  $(LAYOUT_CHECK) >$(LAYOUT_BAD)/slice.log 2>&1; then \
	  cat $(LAYOUT_BAD)/slice.log; echo "check_layout accepted the faulty slice"; exit 1; \
	fi
	grep "FAIL pin cycle_valid is on the north side" $(LAYOUT_BAD)/slice.log
	grep "FAIL compare pins are not in channel order" $(LAYOUT_BAD)/slice.log
	if LAYOUT_LEVEL=cistus_flc LAYOUT_DB=$(LAYOUT_BAD)/top_bad.odb LAYOUT_SCRATCH=$(LAYOUT_BAD) LAYOUT_SLICE_DB=$(LAYOUT_BAD_SLICE_SOURCE) \
	  $(PHYSICAL_OPENROAD) scripts/check_layout.tcl >$(LAYOUT_BAD)/top.log 2>&1; then \
	  cat $(LAYOUT_BAD)/top.log; echo "check_layout accepted the faulty top"; exit 1; \
	fi
	grep "FAIL channel between u_slice2 and u_slice3 is 40.00 um" $(LAYOUT_BAD)/top.log
	grep "FAIL TopMetal2 lines 3.000 um apart" $(LAYOUT_BAD)/top.log
	grep -m 1 "FAIL IR source VDD at (966.70, 2.00) on TopMetal2: VSS on TopMetal2 .* touches its tap, which runs from the south edge" $(LAYOUT_BAD)/top.log
	grep "FAIL IR source VSS at (1006.70, 1173.58) on TopMetal2 lies on no VSS shape that reaches the die edge" $(LAYOUT_BAD)/top.log
	grep "FAIL VSS has 0 taps on the north edge, three planned" $(LAYOUT_BAD)/top.log
	@echo "check_layout rejected the faulty slice and top, as it must"

# Antenna rules on a level's GDS, the macros' metal and gates included, by
# the strict copy of the kit's antenna deck (scripts/antenna_check.sh), which
# counts a diode or a driver only from the metal that joins it. The sites of
# a fault are then named from the level's database, and from the slice's for
# a site inside a slice (scripts/antenna_names.py). The top's deck takes
# about half an hour or more.
ANTENNA_WORK = $(PHYSICAL_WORK)/antenna
ANTENNA_THREADS ?= 4
GDS ?= $(PHYSICAL_RESULTS_$(LEVEL))/6_final.gds
ANTENNA_OUT = $(ANTENNA_WORK)/$(LEVEL)

.PHONY: check-antenna check-antenna-bad
check-antenna:
	@status=0; scripts/antenna_check.sh $(GDS) $(LEVEL) $(ANTENNA_OUT) $(ANTENNA_THREADS) || status=$$?; \
	if [ $$status != 0 ] && [ -s $(ANTENNA_OUT)/sites.tsv ]; then \
	  openroad -no_splash -python -exit scripts/antenna_names.py $(ANTENNA_OUT)/sites.tsv $(DB) \
	    $(PHYSICAL_RESULTS_cistus_slice)/6_final.odb 2>&1 | grep -v ORD-0039 | tee $(ANTENNA_OUT)/names.txt; fi; \
	exit $$status

# Passes only when the check fails the two gates of a small layout whose
# Metal3 wire no diode joins below Metal4 (tests/cases/antenna_bad), and
# passes the one beside them whose diode joins on Metal2
ANTENNA_BAD = $(ANTENNA_WORK)/bad
check-antenna-bad:
	mkdir -p $(ANTENNA_BAD)
	$(PYTHON_EXE) tests/cases/antenna_bad/make_bad.py $(ANTENNA_BAD)/antenna_bad.gds \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
	if scripts/antenna_check.sh $(ANTENNA_BAD)/antenna_bad.gds antenna_bad $(ANTENNA_BAD)/check 1 \
	  >$(ANTENNA_BAD)/check.log 2>&1; then \
	  cat $(ANTENNA_BAD)/check.log; echo "the antenna check accepted the faulty layout"; exit 1; \
	fi
	cat $(ANTENNA_BAD)/check.log
	tail -n +2 $(ANTENNA_BAD)/check/sites.tsv | cut -f 1,3,4 | diff tests/cases/antenna_bad/expected_sites.tsv -
	@echo "the antenna check failed the two gates without a low diode and passed the third, as it must"
