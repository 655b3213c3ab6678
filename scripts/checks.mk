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
