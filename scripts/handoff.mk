# Hand-off views of both levels for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# Sign-off runs that judged the final databases. Each level's SPEF is the
# one that its run extracted.
HANDOFF_SLICE_SIGNOFF ?= build/signoff/cistus_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/cistus_flc

# Paths as the sign-off reports list them, from the project's root
handoff_path = $(patsubst $(CURDIR)/%,%,$(1))
HANDOFF_SLICE_FINAL = $(call handoff_path,$(SLICE_ECO))
HANDOFF_SLICE_VIEWS = $(call handoff_path,$(SLICE_VIEWS))
HANDOFF_TOP_FINAL = $(call handoff_path,$(TOP_ECO))

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_TOP_CLOCKS = $(shell awk '/^set (clk|pclk)_period / { sub("_period", "", $$2); print $$2, $$3 }' constraints/cistus_flc_func.sdc)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# Shell steps
# handoff_present: every named file exists and is not empty
# handoff_judged: the run's report lists each file with its present digest
# handoff_sdc: LEVEL_MODE.sdc with the port budgets resolved, written from
#   the database at slow, and the project's SDC beside it as LEVEL_MODE.source.sdc
# handoff_sdc_check: that SDC alone on the hand-off's netlist and slow SPEF
#   gives the slacks of the project's SDC on the database within 1 ps
define handoff_steps
fail() { echo "handoff: $$*"; exit 1; }; \
handoff_present() { for file in "$$@"; do test -s "$$file" || fail "no $$file"; done; }; \
handoff_judged() { \
  variable=$$1; run=$$2; shift 2; \
  test -s "$$run/report.json" || fail "no $$run/report.json: that sign-off run did not finish, or $$variable should name another"; \
  for file in "$$@"; do \
    digest=$$(sha256sum "$$file" | cut -c1-64); \
    grep -q "\"$$file\": \"$$digest\"" "$$run/report.json" || \
      fail "$$file is not the file that the sign-off run in $$run judged: sign the level off again, or name the run of this database in $$variable"; \
  done; \
  echo "handoff: $$run judged $$# inputs of the hand-off, verdict $$(grep -o '"verdict": "[A-Z]*"' $$run/report.json | cut -d'"' -f4)"; \
}; \
handoff_sdc() { \
  level=$$1; mode=$$2; out=$$3; odb=$$4; libs=$$5; \
  name=$${level}_$$mode; log=$(HANDOFF_LOGS)/$$name.sdc.log; \
  cp constraints/$$name.sdc $$out/$$name.source.sdc; \
  SDC_LIBS="$$libs" SDC_ODB=$$odb SDC_SPEF=$$out/$${level}_slow.spef SDC_SOURCE=constraints/$$name.sdc \
    SDC_OUT=$$out/$$name.sdc SDC_FIGURES=$(HANDOFF_LOGS)/$$name.figures \
    $(HANDOFF_OPENROAD) flow/lib/handoff_sdc.tcl >$$log 2>&1 || { tail -20 $$log; fail "openroad stopped ($$log)"; }; \
  ! grep -E "STA-165[01]|^\[ERROR" $$log | head -5 | grep . || fail "the SPEF does not match the database ($$log)"; \
  handoff_present $$out/$$name.sdc $(HANDOFF_LOGS)/$$name.figures; \
  handoff_sdc_check $$level $$mode $$out $(HANDOFF_LOGS) "$$libs"; \
}; \
handoff_sdc_check() { \
  level=$$1; mode=$$2; out=$$3; logs=$$4; libs=$$5; \
  name=$${level}_$$mode; log=$$logs/$$name.check.log; \
  ! grep -n -E "^[[:space:]]*source([[:space:]]|$$)" $$out/$$name.sdc | head -3 | grep . || \
    fail "$$out/$$name.sdc sources a file, so it does not stand alone"; \
  SDC_LIBS="$$libs" SDC_NETLIST=$$out/$$level.v SDC_DESIGN=$$level SDC_SPEF=$$out/$${level}_slow.spef \
    SDC_OUT=$$out/$$name.sdc SDC_FIGURES=$$logs/$$name.figures \
    $(HANDOFF_STA) flow/lib/handoff_sdc.tcl >$$log 2>&1 || \
    { grep "^handoff_sdc: " $$log | sed "s/^handoff_sdc/handoff/" | grep . || tail -20 $$log; fail "$$out/$$name.sdc failed its check ($$log)"; }; \
  grep "^handoff_sdc: .* within" $$log | sed "s/^handoff_sdc/handoff/" | grep . || fail "no result in $$log"; \
}
endef

.PHONY: handoff handoff-slice handoff-top handoff-bad
handoff: handoff-slice handoff-top
	@echo "handoff: files written"
	@find $(HANDOFF_DIR)/cistus_slice $(HANDOFF_DIR)/cistus_flc -type f | sort | xargs stat -c "  %n  %s bytes"

# Slice: GDS and database of the final (eco) flow, the views that make
# slice-views wrote from that database, the sign-off run's SPEF, and the
# SDC of each mode resolved on that database
HANDOFF_SLICE_VIEW_FILES = $(addprefix $(HANDOFF_SLICE_VIEWS)/,cistus_slice.lef cistus_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),cistus_slice_$(corner).lib))
handoff-slice:
	@set -u; $(handoff_steps); \
	command -v openroad >/dev/null || fail "openroad not found"; \
	command -v sta >/dev/null || fail "sta not found"; \
	run=$(HANDOFF_SLICE_SIGNOFF); \
	handoff_present $(HANDOFF_SLICE_FINAL)/6_final.odb $(HANDOFF_SLICE_FINAL)/6_final.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$$run/parasitics/$(SLICE_VIEW_SPEF_$(corner))) \
	  $(HANDOFF_SLICE_VIEW_FILES) constraints/cistus_slice_func.sdc constraints/cistus_slice_shift.sdc; \
	handoff_judged HANDOFF_SLICE_SIGNOFF $$run $(HANDOFF_SLICE_FINAL)/6_final.odb $(HANDOFF_SLICE_FINAL)/6_final.gds \
	  constraints/cistus_slice_func.sdc constraints/cistus_slice_shift.sdc; \
	for file in $(HANDOFF_SLICE_VIEW_FILES); do \
	  test $$file -nt $(HANDOFF_SLICE_FINAL)/6_final.odb || fail "$$file is older than the slice's database; run make slice-views"; \
	done; \
	out=$(HANDOFF_DIR)/cistus_slice; \
	rm -rf $$out; mkdir -p $$out $(HANDOFF_LOGS); \
	cp $(HANDOFF_SLICE_FINAL)/6_final.gds $$out/cistus_slice.gds; \
	cp $(HANDOFF_SLICE_VIEW_FILES) $$out/; \
	$(foreach corner,$(HANDOFF_CORNERS),cp $$run/parasitics/$(SLICE_VIEW_SPEF_$(corner)) $$out/cistus_slice_$(corner).spef;) \
	for mode in $(HANDOFF_MODES); do \
	  handoff_sdc cistus_slice $$mode $$out $(HANDOFF_SLICE_FINAL)/6_final.odb "$(SLICE_VIEW_LIBS_slow)"; \
	done; \
	echo "handoff: cistus_slice written to $$out"

# Top: abstract, netlist and Liberty from its final database, one openroad
# session a corner with that corner's SPEF, and the slice's and SRAMs'
# Liberty of the same corner, then the SDC of each mode as for the slice.
# The slice views must be those that the top's sign-off run read: the top's
# own copy of them.
HANDOFF_TOP_SLICE_DIR = $(call handoff_path,$(TOP_SLICE_VIEWS))
HANDOFF_TOP_SLICE_VIEWS = $(addprefix $(HANDOFF_TOP_SLICE_DIR)/,cistus_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),cistus_slice_$(corner).lib))
handoff-top:
	@set -u; $(handoff_steps); \
	command -v openroad >/dev/null || fail "openroad not found"; \
	command -v sta >/dev/null || fail "sta not found"; \
	run=$(HANDOFF_TOP_SIGNOFF); \
	handoff_present $(HANDOFF_TOP_FINAL)/6_final.odb $(HANDOFF_TOP_FINAL)/6_final.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$$run/parasitics/$(SLICE_VIEW_SPEF_$(corner)) $(SLICE_VIEW_LIBS_$(corner))) \
	  $(HANDOFF_TOP_SLICE_VIEWS) constraints/cistus_flc_func.sdc constraints/cistus_flc_shift.sdc; \
	test -n "$(HANDOFF_TOP_CLOCKS)" || fail "no clock periods in constraints/cistus_flc_func.sdc"; \
	handoff_judged HANDOFF_TOP_SIGNOFF $$run $(HANDOFF_TOP_FINAL)/6_final.odb $(HANDOFF_TOP_FINAL)/6_final.gds $(HANDOFF_TOP_SLICE_VIEWS) \
	  constraints/cistus_flc_func.sdc constraints/cistus_flc_shift.sdc; \
	out=$(HANDOFF_DIR)/cistus_flc; \
	rm -rf $$out; mkdir -p $$out $(HANDOFF_LOGS); \
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) libs="$(SLICE_VIEW_LIBS_slow)"; spef=$(SLICE_VIEW_SPEF_slow);; \
	    typ) libs="$(SLICE_VIEW_LIBS_typ)"; spef=$(SLICE_VIEW_SPEF_typ);; \
	    fast) libs="$(SLICE_VIEW_LIBS_fast)"; spef=$(SLICE_VIEW_SPEF_fast);; esac; \
	  log=$(HANDOFF_LOGS)/cistus_flc_$$corner.log; \
	  echo "handoff: cistus_flc $$corner from $$run/parasitics/$$spef"; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(HANDOFF_TOP_SLICE_DIR)/cistus_slice_$$corner.lib" \
	    VIEW_SPEF=$$run/parasitics/$$spef VIEW_ODB=$(HANDOFF_TOP_FINAL)/6_final.odb \
	    VIEW_CLOCKS="$(HANDOFF_TOP_CLOCKS)" VIEW_DIR=$$out VIEW_SUPPLY_LAYER=TopMetal2 \
	    $(HANDOFF_OPENROAD) flow/lib/handoff_views.tcl >$$log 2>&1 || { tail -20 $$log; fail "openroad stopped ($$log)"; }; \
	  ! grep -E "STA-165[01]|^\[ERROR" $$log | head -5 | grep . || fail "the SPEF does not match the database ($$log)"; \
	  test -s $$out/cistus_flc_$$corner.lib || fail "no Liberty at $$corner ($$log)"; \
	  grep -m 1 -E "^ +[0-9.]+ +[0-9.]+ latency" $$log | sed "s/^/  clk pin to sinks, min and max: /"; \
	  cp $$run/parasitics/$$spef $$out/cistus_flc_$$corner.spef; \
	done; \
	handoff_present $$out/cistus_flc.lef $$out/cistus_flc.v; \
	grep -q "PIN VDD" $$out/cistus_flc.lef && grep -q "PIN VSS" $$out/cistus_flc.lef || fail "no supply pins in $$out/cistus_flc.lef"; \
	cp $(HANDOFF_TOP_FINAL)/6_final.gds $$out/cistus_flc.gds; \
	for mode in $(HANDOFF_MODES); do \
	  handoff_sdc cistus_flc $$mode $$out $(HANDOFF_TOP_FINAL)/6_final.odb "$(SLICE_VIEW_LIBS_slow) $(HANDOFF_TOP_SLICE_DIR)/cistus_slice_slow.lib"; \
	done; \
	echo "handoff: cistus_flc written to $$out"

# Passes only when the top's hand-off refuses a sign-off run that does not
# exist and one that judged another database (the slice's run), and the SDC
# check refuses three broken copies of the slice's resolved func SDC: the
# project's SDC itself, one without its reference pins (budgets from the
# clock port), and one whose reference pins are not in the netlist.
HANDOFF_BAD = $(HANDOFF_DIR)/bad
handoff-bad:
	@mkdir -p $(HANDOFF_BAD)
	@for case in "build/signoff/none no build/signoff/none/" \
	  "$(HANDOFF_SLICE_SIGNOFF) is not the file that the sign-off run"; do \
	  set -- $$case; run=$$1; shift; \
	  if $(MAKE) --no-print-directory handoff-top \
	    HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_TOP_SIGNOFF=$$run >$(HANDOFF_BAD)/top.log 2>&1; then \
	    cat $(HANDOFF_BAD)/top.log; echo "handoff-top accepted the sign-off run $$run"; exit 1; fi; \
	  grep "handoff: .*$$*" $(HANDOFF_BAD)/top.log || { cat $(HANDOFF_BAD)/top.log; echo "handoff-top failed without its message"; exit 1; }; \
	done
	@echo "handoff-top refused both bad sign-off runs, as it must"
	@$(MAKE) --no-print-directory handoff-slice HANDOFF_DIR=$(HANDOFF_BAD) >$(HANDOFF_BAD)/slice.log 2>&1 || \
	  { cat $(HANDOFF_BAD)/slice.log; echo "handoff-slice failed, so its SDC has no good copy to break"; exit 1; }
	@set -u; $(handoff_steps); \
	good=$(HANDOFF_BAD)/cistus_slice; \
	for case in source unreferenced unknown; do \
	  bad=$(HANDOFF_BAD)/sdc_$$case; rm -rf $$bad; mkdir -p $$bad; \
	  cp $$good/cistus_slice.v $$good/cistus_slice_slow.spef $(HANDOFF_BAD)/logs/cistus_slice_func.figures $$bad/; \
	  case $$case in \
	    source) cp constraints/cistus_slice_func.sdc $$bad/cistus_slice_func.sdc; message="sources a file";; \
	    unreferenced) sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $$good/cistus_slice_func.sdc >$$bad/cistus_slice_func.sdc; \
	      message="times differently";; \
	    unknown) sed 's|/CLK}\]|/CLOCK}]|' $$good/cistus_slice_func.sdc >$$bad/cistus_slice_func.sdc; message="does not read";; \
	  esac; \
	  ! cmp -s $$good/cistus_slice_func.sdc $$bad/cistus_slice_func.sdc || fail "the $$case case left the SDC unchanged"; \
	  if (handoff_sdc_check cistus_slice func $$bad $$bad "$(SLICE_VIEW_LIBS_slow)") >$$bad/make.log 2>&1; then \
	    cat $$bad/make.log; fail "the SDC check accepted the $$case case"; fi; \
	  grep "handoff: .*$$message" $$bad/make.log || { cat $$bad/make.log; fail "the SDC check failed the $$case case without its message"; }; \
	done; \
	echo "handoff: the SDC check refused all three broken SDCs, as it must"
