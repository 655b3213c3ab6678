# Checks outside sign-off: four-state RTL simulation, scan shift and slice bench checks

CHECKS_THREADS ?= 2
CHECKS_RESULTS = build/cistus_slice/results/ihp-sg13g2/cistus_slice/base

# Each netlist is a database (.odb) or a Verilog netlist (.v), placed or
# routed, e.g. make scan-check SCAN_NETLIST=$(CHECKS_RESULTS)/6_final.odb
SCAN_NETLIST ?= $(CHECKS_RESULTS)/3_place.odb
# The final databases are the eco variants of both flows
SCAN_TOP_NETLIST ?= build/cistus_flc/results/ihp-sg13g2/cistus_flc/eco/6_final.odb
SCAN_TOP_SLICE_NETLIST ?= build/cistus_slice/results/ihp-sg13g2/cistus_slice/eco/6_final.odb

.PHONY: xcheck xcheck-bad scan-check scan-check-bad scan-check-top scan-check-top-bad

xcheck:
	bash scripts/xcheck.sh cistus_slice
	bash scripts/xcheck.sh cistus_flc

# Passes only when the check reports unknown outputs with rst_n held unknown
xcheck-bad:
	bash scripts/xcheck.sh --bad cistus_slice
	bash scripts/xcheck.sh --bad cistus_flc

scan-check:
	THREADS=$(CHECKS_THREADS) SCAN_INPUT=$(SCAN_NETLIST) bash scripts/scan_shift_check.sh cistus_slice

# Pass only when the check reports a copy with chain 1 cut, and the bench
# reports its own scan_en changes moved to 20 ns and to 0 ns after an edge
scan-check-bad:
	THREADS=$(CHECKS_THREADS) SCAN_INPUT=$(SCAN_NETLIST) bash scripts/scan_shift_check.sh --bad cistus_slice

scan-check-top:
	THREADS=$(CHECKS_THREADS) SCAN_INPUT=$(SCAN_TOP_NETLIST) SCAN_SLICE_INPUT=$(SCAN_TOP_SLICE_NETLIST) \
	  bash scripts/scan_shift_check.sh cistus_flc

scan-check-top-bad:
	THREADS=$(CHECKS_THREADS) SCAN_INPUT=$(SCAN_TOP_NETLIST) SCAN_SLICE_INPUT=$(SCAN_TOP_SLICE_NETLIST) \
	  bash scripts/scan_shift_check.sh --bad cistus_flc

# Slice bench builds of the project's own checks, with sign-off's Verilator options
BENCH_WORK ?= $(CURDIR)/build/checks_sim/slice_bench
BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/cases/sg13g2_slgcp_1.v

# One build: folder, RTL folder, bench files, top options
BENCH_BUILD = mkdir -p $(1) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj \
  --cc --main --exe --prefix Vbench $(4) -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I$(2) $(BENCH_MODELS) $(patsubst rtl/%,$(2)/%,$(SLICE_VERILOG)) $(3) \
  >$(1)/build.log 2>&1 && \
  MAKEFLAGS= make -s -C $(1)/obj -f Vbench.mk -j $(CHECKS_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  >$(1)/compile.log 2>&1 || { grep -m 5 "%Error" $(1)/build.log; echo "Verilator did not build $(1)"; exit 1; }

# One run from the project's root: build folder, test, log. Verilator's own
# report lines start with '- ' and follow the bench's last line.
BENCH_RUN = timeout 300 $(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=7.299 >$(3) 2>&1

# Virus power window: every SRAM of the slice is written at every edge between
# the bench's two marks. The monitor is a second top beside the bench.
VIRUS_WINDOW = $(BENCH_WORK)/virus_window
VIRUS_MONITOR = tests/cases/virus_window_monitor.sv
.PHONY: virus-window virus-window-bad

virus-window:
	rm -rf $(VIRUS_WINDOW)
	$(call BENCH_BUILD,$(VIRUS_WINDOW),rtl,tb/cistus_slice_tb.sv $(VIRUS_MONITOR),-Wno-MULTITOP)
	$(call BENCH_RUN,$(VIRUS_WINDOW),virus,$(VIRUS_WINDOW)/virus.log) || true
	awk -f tests/cases/virus_window.awk $(VIRUS_WINDOW)/virus.log

# Passes only when the check rejects the window opened at the burst's first
# cycle, before the head queues are full
VIRUS_WINDOW_BAD = $(BENCH_WORK)/virus_window_bad
virus-window-bad:
	rm -rf $(VIRUS_WINDOW_BAD)
	mkdir -p $(VIRUS_WINDOW_BAD)/tb
	cp tb/cistus_slice_tb.sv $(VIRUS_WINDOW_BAD)/tb/
	patch -p1 -F0 -N --batch -s -d $(VIRUS_WINDOW_BAD) <tests/cases/virus_window_bad.patch
	$(call BENCH_BUILD,$(VIRUS_WINDOW_BAD),rtl,$(VIRUS_WINDOW_BAD)/tb/cistus_slice_tb.sv $(VIRUS_MONITOR),-Wno-MULTITOP)
	$(call BENCH_RUN,$(VIRUS_WINDOW_BAD),virus,$(VIRUS_WINDOW_BAD)/virus.log) || true
	@if awk -f tests/cases/virus_window.awk $(VIRUS_WINDOW_BAD)/virus.log >$(VIRUS_WINDOW_BAD)/check.log; then \
	  cat $(VIRUS_WINDOW_BAD)/check.log; echo "the virus window check accepted a window with unwritten SRAMs"; exit 1; \
	fi
	@cat $(VIRUS_WINDOW_BAD)/check.log
	@grep -q "leave an SRAM unwritten" $(VIRUS_WINDOW_BAD)/check.log || \
	  { echo "the virus window check failed for another reason than unwritten SRAMs"; exit 1; }
	@echo "the virus window check rejected the window opened at the burst's first cycle, as it must"

# Broken variants of the head-queue fall-through, each with the bench run that
# must fail on it: patch, then test. Passes only when both runs pass on a copy
# of the RTL and each gives BENCH FAIL on its own patched copy. The patched
# copies are built without the RTL's assertions, which fire first, so that the
# bench has to find the fault alone, as it must on a netlist.
SLICE_BAD = $(BENCH_WORK)/bad
SLICE_BAD_CASES = fall_through_f1_bad:fall_through_inflight fall_through_f2_bad:fall_through_epoch
.PHONY: slice-bench-bad

slice-bench-bad:
	rm -rf $(SLICE_BAD)
	mkdir -p $(SLICE_BAD)/unpatched
	cp -r rtl $(SLICE_BAD)/unpatched/
	$(call BENCH_BUILD,$(SLICE_BAD)/unpatched,$(SLICE_BAD)/unpatched/rtl,tb/cistus_slice_tb.sv,--top-module cistus_slice_tb)
	@for case in $(SLICE_BAD_CASES); do \
	  test=$${case#*:}; \
	  $(call BENCH_RUN,$(SLICE_BAD)/unpatched,$$test,$(SLICE_BAD)/unpatched/$$test.log); \
	  if [ "$$(grep -v '^- ' $(SLICE_BAD)/unpatched/$$test.log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 1 "BENCH FAIL" $(SLICE_BAD)/unpatched/$$test.log; \
	    echo "test=$$test does not pass on the RTL ($(SLICE_BAD)/unpatched/$$test.log)"; exit 1; \
	  fi; \
	  echo "test=$$test on the RTL: BENCH PASS"; \
	done
	@for case in $(SLICE_BAD_CASES); do \
	  variant=$${case%%:*}; \
	  test=$${case#*:}; \
	  mkdir -p $(SLICE_BAD)/$$variant; \
	  cp -r rtl $(SLICE_BAD)/$$variant/; \
	  patch -p1 -F0 -N --batch -s -d $(SLICE_BAD)/$$variant <tests/cases/$$variant.patch || \
	    { echo "tests/cases/$$variant.patch does not apply to rtl/"; exit 1; }; \
	  $(call BENCH_BUILD,$(SLICE_BAD)/$$variant,$(SLICE_BAD)/$$variant/rtl,tb/cistus_slice_tb.sv,--top-module cistus_slice_tb --no-assert); \
	  $(call BENCH_RUN,$(SLICE_BAD)/$$variant,$$test,$(SLICE_BAD)/$$variant/$$test.log); \
	  if ! grep -m 1 "^BENCH FAIL $$test:" $(SLICE_BAD)/$$variant/$$test.log || grep -q "^BENCH PASS" $(SLICE_BAD)/$$variant/$$test.log; then \
	    echo "test=$$test did not fail on $$variant ($(SLICE_BAD)/$$variant/$$test.log)"; exit 1; \
	  fi; \
	done
	@echo "each broken fall-through variant fails its bench run, and the RTL passes both"

# Read turn of the FIFO pair, proved on the RTL by k-induction with a cover of
# the state in which both channels may read. The SRAM and the clock gates are
# formal stand-ins, and sby runs from the project's root, where its file
# paths start. Passes only when the proof and the cover both say PASS.
FORMAL_WORK ?= $(CURDIR)/build/checks_formal
FORMAL_TURN = tests/cases/formal/pair_turn.sby
FORMAL_RUN = timeout 600 sby -f -j $(CHECKS_THREADS) --prefix $(1) $(FORMAL_TURN) $(2) >$(1).log 2>&1 || true
.PHONY: formal-turn formal-turn-bad

formal-turn:
	rm -rf $(FORMAL_WORK)/turn $(FORMAL_WORK)/turn_prove $(FORMAL_WORK)/turn_cover
	mkdir -p $(FORMAL_WORK)
	$(call FORMAL_RUN,$(FORMAL_WORK)/turn,prove cover)
	@grep -h "Trying induction\|induction successful\|successful proof\|reached cover\|failed assertion\|ERROR\|DONE" $(FORMAL_WORK)/turn.log || \
	  { tail -n 5 $(FORMAL_WORK)/turn.log; echo "sby did not run ($(FORMAL_WORK)/turn.log)"; exit 1; }
	@for task in prove cover; do \
	  status=$$(cat $(FORMAL_WORK)/turn_$$task/status 2>/dev/null); \
	  case "$$status" in PASS*) echo "formal-turn $$task: PASS";; \
	    *) echo "formal-turn $$task: $${status:-no status} ($(FORMAL_WORK)/turn_$$task)"; exit 1;; esac; \
	done

# Passes only when the proof fails on one of the harness's own properties, and
# the turn task finds a cycle in which the read turn decides a read, on a copy
# of the RTL that writes a record meeting a read in flight through port A
FORMAL_TURN_BAD = $(FORMAL_WORK)/turn_bad
formal-turn-bad:
	rm -rf $(FORMAL_TURN_BAD)
	mkdir -p $(FORMAL_TURN_BAD)/tests/cases
	cp -r rtl $(FORMAL_TURN_BAD)/
	cp -r tests/cases/formal $(FORMAL_TURN_BAD)/tests/cases/
	patch -p1 -F0 -N --batch -s -d $(FORMAL_TURN_BAD) <tests/cases/formal/turn_bad.patch || \
	  { echo "tests/cases/formal/turn_bad.patch does not apply to rtl/"; exit 1; }
	cd $(FORMAL_TURN_BAD) && $(call FORMAL_RUN,$(FORMAL_TURN_BAD)/run,prove turn)
	@grep -h "failed assertion\|ERROR\|DONE" $(FORMAL_TURN_BAD)/run.log || \
	  { tail -n 5 $(FORMAL_TURN_BAD)/run.log; echo "sby did not run ($(FORMAL_TURN_BAD)/run.log)"; exit 1; }
	@grep -q "^FAIL" $(FORMAL_TURN_BAD)/run_prove/status && \
	  grep -Eq "failed assertion pair_turn_formal\.(refill_wins|never_empty|fifo_claims_[01]|one_short) " \
	    $(FORMAL_TURN_BAD)/run_prove/logfile.txt || \
	  { echo "the proof did not fail on the harness's properties on the broken copy"; exit 1; }
	@grep -q "^FAIL" $(FORMAL_TURN_BAD)/run_turn/status && \
	  grep -q "failed assertion pair_turn_formal\.refill_wins " $(FORMAL_TURN_BAD)/run_turn/logfile.txt || \
	  { echo "the read turn decided no read on the broken copy"; exit 1; }
	@echo "the proof fails and the read turn decides a read on the broken copy, as they must"

# Top bench on the RTL and on a copy whose read arbiter alternates while both
# FIFO halves hold records. Passes only when test=drain gives BENCH PASS on the
# RTL and fails its pair order check on the copy. The slice bench build serves
# with the top's file list, and the copy is built without the RTL's assertions
# so that the bench has to find the fault alone.
TOP_BAD = $(CURDIR)/build/checks_sim/top_bench_bad
.PHONY: bench-top-bad

bench-top-bad: SLICE_VERILOG = $(TOP_VERILOG)
bench-top-bad:
	rm -rf $(TOP_BAD)
	mkdir -p $(TOP_BAD)/unpatched $(TOP_BAD)/patched
	cp -r rtl $(TOP_BAD)/patched/
	patch -p1 -F0 -N --batch -s -d $(TOP_BAD)/patched <tests/cases/pair_turn_bad.patch || \
	  { echo "tests/cases/pair_turn_bad.patch does not apply to rtl/"; exit 1; }
	$(call BENCH_BUILD,$(TOP_BAD)/unpatched,rtl,tb/cistus_flc_tb.sv,--top-module cistus_flc_tb)
	$(call BENCH_BUILD,$(TOP_BAD)/patched,$(TOP_BAD)/patched/rtl,tb/cistus_flc_tb.sv,--top-module cistus_flc_tb --no-assert)
	$(call BENCH_RUN,$(TOP_BAD)/unpatched,drain,$(TOP_BAD)/unpatched/drain.log) || true
	$(call BENCH_RUN,$(TOP_BAD)/patched,drain,$(TOP_BAD)/patched/drain.log) || true
	@if [ "$$(grep -v '^- ' $(TOP_BAD)/unpatched/drain.log | tail -n 1)" != "BENCH PASS" ]; then \
	  grep -m 1 "BENCH FAIL" $(TOP_BAD)/unpatched/drain.log; \
	  echo "test=drain does not pass on the RTL ($(TOP_BAD)/unpatched/drain.log)"; exit 1; \
	fi
	@echo "test=drain on the RTL: BENCH PASS"
	@if ! grep -E -m 1 "^BENCH FAIL pair [0-9]+ case [0-9]+: records of channel" $(TOP_BAD)/patched/drain.log || \
	  grep -q "^BENCH PASS" $(TOP_BAD)/patched/drain.log; then \
	  echo "test=drain did not fail its pair order check on the broken copy ($(TOP_BAD)/patched/drain.log)"; exit 1; \
	fi
	@echo "the top bench's pair order check fails on the broken read arbiter, and the RTL passes"
