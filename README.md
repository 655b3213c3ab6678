# cistus-FLC

cistus-FLC is the fail-log compaction and streaming unit of a 32-channel tester
ASIC. Every cycle it takes a fail and a mask bit from each channel formatter,
turns every run of failing cycles into a 32-bit record with parity, merges the
records of all channels in start-cycle order and streams them to the host link
as 64-bit beats with a packet header, one record per cycle. It is built in IHP
SG13G2 for a 137 MHz main clock (7.299 ns) and a 50 MHz APB clock. The design
is an eight-channel slice partition (`cistus_slice`, four 256x32 two-port
SRAMs), hardened once and placed four times, under a top level (`cistus_flc`,
two SRAMs for the packet buffer).

![Routed top: four slices in a row on the south edge, the north band with the buffer SRAMs apart and the merge between them](doc/images/cistus_flc_layout.png)

The figures below come from run 066b (`runs/066_clean_signoff.rst`), a
`make signoff` of commit `b813ac5` in the folder of run 066, a clean clone
of `5e7e048`. Make found the slice and the top's base current by the
content of their inputs, so it rebuilt the top's ECO and everything after
it. **Release 1.2 is signed off at both levels.** Each level's sign-off and
its `signoff run --release` say SIGNOFF PASS, and all 14 steps of `make
signoff` pass. Release 1.2 is commit `b813ac5`, and later commits change
documents only. No run has yet built `b813ac5` from an empty folder.

## Release 1.2

Release 1.2 recovers the slice's area at its causes (`runs/064_area_recovery.rst`):
the clock tree is sized by level instead of `sg13g2_buf_16` throughout, the
tie cells are shared up to the fanout limit, and the slice drops from
492,506 um2 (57.2%) to 458,005 um2 (53.2%) of cells and from 61.1 mW to
54.1 mW at the virus window. The top's supply taps lie at the die edge,
where the chip can reach every one of them (`runs/066_supply_taps.rst`).
Each tap is a 16 um TopMetal2 shape from the edge across its rail's
outermost strap, and the outer strap of each edge is cut 5 um clear of the
other rail's taps. The abstract's supply pins and sign-off's sources are
those taps. The top's flow repairs its scan inputs for hold with 0.1 ns of
margin for flat timing, and its ECO repairs setup on its own extraction
below 0.02 ns and routes what its last round marked. The RTL, outline,
limits and benches are those of release 1.1 (`3e26ab1`, run 063).

## RTL freeze

The RTL is frozen at commit `3c00213`. It changed after the first freeze
(`c404f23`) because the slice bench's pair backlog cases failed the
interface's third order rule by up to 121 cycles against 12
(`doc/design_review.rst`, row B1). A staged record now falls through from
write staging into its head queue when its FIFO half is empty, no read of
its channel is in flight and the head queue has room, so a partner's new
records no longer need the read port that a draining channel takes in every
cycle (`82d15b9`, `3c00213`; `runs/062_fall_through.rst`). The worst
overtake in those cases is now 3 cycles, and a record leaves the slice four
cycles after its run. Later commits change benches, checks, flow scripts
and documents only.

## Targets and results

Figures come from run 066b (commit `b813ac5`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 4 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase,burst_opposite`; top bench `test=virus` |
| Order at the slice ports (interface, third rule) | a later key ahead only within 12 cycles | 3 cycles worst over the 40 pair backlog cases | slice bench `test=drain_one` |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 and 19 | run 066b |
| Coverage, slice | 90% of lines and branches | 99.5% and 98.9% | run 066b |
| Mutants, top | 26 of 30 and 14 of 20 | 28 and 19 | run 066b |
| Coverage, top | 90% of lines and branches | 99.4% and 99.1% | run 066b |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, and `--release` | run 066b (`--release` on run 066) |
| Setup, slice, slow | 0 | +0.075 ns | run 066b |
| Hold, slice, slow and fast | 0 | +0.148 ns, +0.028 ns | run 066b |
| Slice clock insertion at slow | 2.7 ns within 0.1 ns | 2.715 ns | run 066b |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.306 ns | run 066b |
| Slice static IR drop at virus power | 0.8% | 0.043% (0.51 mV) at 54.1 mW | run 066b |
| Slice utilization (cells over the core outside the SRAMs) | 56% | 53.2% (458,005 um2 in 860,947 um2) | run 066b, `make check-layout` |
| Slice DRC, LVS, routing, antennas, equivalence | clean | clean (DRC in 799 s) | run 066b |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, and `--release` | run 066b |
| Setup, top, slow | 0 | +0.021 ns (`cycle_count[4]` into `u_slice3`) | run 066b |
| Hold, top, slow and fast | 0 | +0.159 ns, +0.029 ns | run 066b |
| Top clock: slice pins, own registers, flat skew | 2.4 ns within 0.1 (pins within 0.05), 5.1 ns, 0.8 ns | 2.433 ns mean, 0.017 ns apart, 5.176 ns, 0.496 ns | run 066b, `make clock-report` |
| Top static IR drop at virus power, fed at the taps | 0.8% | 0.39% (4.71 mV, VSS), 0.32% (3.89 mV, VDD) at 253 mW | run 066b |
| Combined drop at the slices' pins, 1.25 times virus power | 2% a rail | 4.41 mV worst (0.37%), pass | run 066b, `make ir-combined` |
| Top DRC, LVS, antennas, equivalence | clean | clean (DRC in 811 s) | run 066b |
| Flat timing, both levels' netlists and SPEF | setup and hold met | setup +0.051 ns at slow, hold +0.007 ns at fast | run 066b, `make flat-timing` |
| Supply taps reachable at the die edge | six a rail, three on each of north and south | 12 sources on 12 taps, none behind another net | run 066b, `make check-layout` |
| Scan shift through every chain | all chains | slice 4, top 20, pass | run 066b |
| Placed instances | about 17,000 a slice, 80,000 in all | 28,345 a slice, 19,017 at the top, 132,397 in all | run 066b, `make check-layout` |
| SRAMs | 18 | 18 | `make check-layout` |

The slice is 1453.44 x 869.40 um and the top 5920.32 x 1175.58 um, the
outlines of the first RTL freeze. At 53.2% the slice's cells would fit a
core 26.5 um lower at 56%; that outline change is left to a job of its own.
Both instance counts are above the estimates: placement adds about 2,600
buffers a slice for the library's fanout limit of 8 and 537 tie cells
(`runs/001_head_depth.rst`, `runs/064_area_recovery.rst`), `HEAD_DEPTH` 4
adds about 2,000 cells a slice and the fall-through about 900.

![Placed slice](doc/images/cistus_slice_place.png)

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`, findings up to F4), integration notes
  (`doc/integration.rst`) and the IR drop record (`doc/ir_drop.rst`, maps
  before and after on one scale with the limit marked).
- The slice's area (run 064): its cells by class at every stage
  (`runs/064_area_classes.tcl`), the clock tree sized by level
  (`sg13g2_buf_8` above `sg13g2_buf_4` leaf clusters, 22,765 um2 against
  51,718), the trunk and SRAM branch tuned on the built tree, tie cells
  shared up to the fanout limit (537 against 1,420). The slice is at 53.2%,
  and the layout check now fails above 56%. The hold margins, the setup
  margin and the high-fanout trees were measured and kept, with their
  reasons in the run record.
- The flow SDC sets the clock's setup uncertainty again at the slice's SRAM
  clock pins beside its extra hold uncertainty, so every repair from the
  clock tree on reads those pins as sign-off does; the ECO's own correction
  went.
- The slice ECO buffers an input port's first gate that still breaks the
  antenna rule after its repair rounds. Setup repair in both ECOs swaps no
  pins, which their reroute would miss, and the top's first repair removes
  no buffers, which stopped it with GRT-0703 (the first two starts of run
  065).
- The slice's order miss of release 1.0 (B1), closed in release 1.1 by the
  head-queue fall-through, with the review's cases F1 and F2 in the slice
  bench; `make formal-turn` proves the pair's read turn; `make
  virus-window` shows every SRAM written at each of the window's 248 edges.
- Release 1.2 at both levels (runs 066 and 066b): both sign-offs and both
  `signoff run --release` say SIGNOFF PASS, every step of `make signoff`
  passes, and the hand-off views, the IR record and the integration notes
  come from run 066b's databases.
- The top's supply taps at the die edge (`flow/cistus_flc/pdn_taps.tcl`),
  the abstract's supply pins on them and sign-off's sources on them.
  `make check-layout` fails a source off a tap of its rail, a tap that
  another net touches and a rail without three taps on each edge (17
  failures on the layout of `9f83e5e`, `runs/066_supply_taps.rst`, and
  `make check-layout-bad`). DRC with TM2.bR, LVS, IR and the combined
  drop pass with the taps.
- Flat timing at both corners and modes. The top's scan inputs are
  repaired for hold with 0.1 ns of margin (run 065 read -0.022 ns flat at
  `scan_in[18]`), and run 066b reads +0.007 ns.
- The top ECO's last round ends with the detailed router, and the ECO
  stops on a signal net without wires (run 066 left four such nets open).
- Release 1.1 (run 063): both levels signed off, every step of `make
  signoff` passing, hand-off views, the combined drop of both levels, the
  tester's rule on `scan_en` asserted in the scan shift bench.

Open:
- No run has built release 1.2 from an empty folder in one pass. Run 066
  did so for `5e7e048` and run 066b rebuilt the top's ECO and everything
  after it for `b813ac5`.
- Top mutant 28 (a withheld catch-up read, visible only at a channel's last
  FIFO place) has no catching test, and the slice's 97 (`run_reserved`
  stuck at 1) is judged unable to change an output without a proof. The
  benches are locked, so both wait for a later job.
- The detailed router's stall in one tile (run 055a) was not seen again,
  so its tile is not known; the iteration bound stays.

Noticed and left as they are: the slice ECO's extracted rounds end their
incremental global route the way the top's last round did before
`b813ac5`, without the detailed router, and no net of run 066's slice was
left open, but the slice's flow was not changed, since that would rebuild
the signed-off slice; the header comment of `rtl/run_encoder.sv` still
says that an overflow pulse comes in the cycle in which the record would
have been written and that a data record always finds its reserved place,
where `doc/interface.rst` gives the cycle after and the staging-full case
(the RTL is frozen); the top's drop rose with the taps (VSS 3.39 to
4.71 mV, `doc/ir_drop.rst`) and stays under half of its 9.6 mV; the
ECO's rounds read hold -0.024 ns at `count[10]` of `g_counter[29]` on the
base's fast extraction, which no longer has that pin on `scan_in[17]`,
where sign-off reads +0.029 ns worst; the smaller tree cells widened the slice's
skew (0.263 to 0.306 ns) and thinned its hold (+0.028 ns at fast, a scan
hop into a gated epoch register, `runs/065_clean_signoff.rst`); the top's
clock tree is still `sg13g2_buf_16` throughout (52,344 um2 in run 063), which
none of its figures calls to change; the ECOs find the nets to reroute from
the cells that changed master or place, so any other netlist edit there
needs its own reroute; the slice's clock script gives the late-to-mean
ratio of its trunk goal as 1.028 to 1.031 where the trials read 1.027; `flow/lib/ties.tcl` repeats six lines of the older
`cistus::merge_ties`, which the top still uses; the flow's message numbers
FLW-0931, 0932 and 0942 are each used by two scripts; the slice's SRAMs
have two supply terminals a rail in the IR files; the top bench's virus
window opens at the burst's first cycle, before records reach the packet
buffer.


## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout with its Python
module (`$PYTHON_EXE`), Python 3 and GNU make, with the IHP SG13G2 PDK under
`$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, side by side:
- `signoff run signoff/cistus_slice.toml --only lock,design,bench,coverage,mutants`
  and the same for `signoff/cistus_flc.toml`,
- the fixed cases against their generator,
- `make slice-place`, `make check-floorplan`, `make check-floorplan-bad`,
  the slice's scan shift check and its bad cases, and `make early-slice`,
- `make top-synth` and `make early-top`,
- `make xcheck`, `make xcheck-bad` and `make ir-combined-bad`,
- `make formal-turn` and `formal-turn-bad` (the read turn proof, with SymbiYosys),
- `make virus-window`, `virus-window-bad`, `slice-bench-bad` and
  `bench-top-bad` (bench checks of the fall-through and the virus window).

`make signoff` rebuilds both levels to GDS, ECOs included, runs `signoff` on
each and then the project's own checks (four-state simulation, scan shift,
clock reports, flat timing, layout checks and the combined IR drop), and
fails where any of them fails. Run it as `make signoff NUM_CORES=12
SIGNOFF_CORES=6` on a 15-core machine; the top's flow steps and ECO take
`NUM_CORES` threads too unless `TOP_CORES` is set. It runs outside CI and
writes each step's wall time to `build/signoff_all/times.txt`.  Measured: 2 h 06 min (run 063), 2 h 20 min (run 065) and 3 h 04 min (run 066, beside other runs) at 12 threads, and 3 h 48 min with the top at 4 threads. The top's build takes half of it (71 min in run 065, about 40 of them in its ECO's extraction rounds), the slice's build 37 to 42 min, the top's sign-off 14 to 16 min and the own checks about 11 min. A stage keeps its results while the content of its inputs is unchanged
(`scripts/stage_refresh.sh`), whatever their dates. The top builds from its
own copy of the slice views (`build/cistus_flc/slice_views`), refreshed when
a top target starts.

A sign-off run outside `make signoff` needs `HOME` set: without it magic's
extraction for LVS stopped with signal 11 (the release run of the slice in
run 063), and `make signoff` gives the tools `build/home`.

`make handoff` writes the hand-off views of both levels from the signed-off
databases into `build/handoff/` (`doc/integration.rst`).

Other targets: `make slice-synth`, `slice-floorplan`, `slice-cts`,
`slice-route`, `slice-final` (with `slice-eco`), `slice-views`, `slice-ir-map`,
`slice-signoff`, `top-floorplan`, `top-final` (with `top-eco`),
`top-signoff`, `top-ir-map`, `top-ir-estimate` (a drop estimate of the grid
from the floorplan on), and the project's own checks `make xcheck`,
`scan-check`, `scan-check-top`, `clock-report`, `flat-timing`,
`check-layout` and `ir-combined`, each with a `-bad` target that shows it
failing on a broken input. Builds go to `build/`, which is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | slice and top testbenches |
| `model/` | reference model and the case generator |
| `tests/cases/` | fixed cases, bad inputs and benches of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl per block, and the shared Tcl library |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes, pictures |
