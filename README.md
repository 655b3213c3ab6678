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

The figures below come from one run of `make signoff` on a fresh clone of
commit `3e26ab1` (run 063, `runs/063_clean_signoff.rst`), in which all 14 steps pass.
**Both levels are signed off.** The slice's sign-off and the top's say
SIGNOFF PASS, with no sign-off item on the pending list, and the project's own
checks pass at both levels: four-state simulation, scan shift through all
4 and 20 chains, clock reports, clock slew, flat timing in both modes at
slow and fast, layout checks and the combined IR drop. One target of the
specification is missed, outside sign-off: the slice's utilization is
57.2% against 56% (see Open, and the project's own row in
`signoff/pending`).

## Release 1.1

Release 1.1 is commit `3e26ab1`, whose clean `make signoff` (run 063) gives
the figures below. `signoff run --release` on run 063's build says SIGNOFF PASS at both levels (slice 30 checks, top 31; `runs/063_clean_signoff.rst`). Release 1.0 (`0151fb8`, run 060) was not signed
off, on the slice's order miss that release 1.1 closes.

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

Figures come from run 063 (commit `3e26ab1`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 4 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase,burst_opposite`; top bench `test=virus` |
| Order at the slice ports (interface, third rule) | a later key ahead only within 12 cycles | 3 cycles worst over the 40 pair backlog cases | slice bench `test=drain_one` |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 and 19 | run 063 |
| Coverage, slice | 90% of lines and branches | 99.5% and 98.9% | run 063 |
| Mutants, top | 26 of 30 and 14 of 20 | 28 and 19 | run 063 |
| Coverage, top | 90% of lines and branches | 99.4% and 99.1% | run 063 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | run 063 |
| Setup, slice, slow | 0 | +0.031 ns | run 063 |
| Hold, slice, slow and fast | 0 | +0.239 ns, +0.047 ns | run 063 |
| Slice clock insertion at slow | 2.7 ns within 0.1 ns | 2.692 ns | run 063 |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.263 ns | run 063 |
| Slice static IR drop at virus power | 0.8% | 0.071% (0.85 mV) at 61.1 mW | run 063 |
| Slice utilization (cells over the core outside the SRAMs) | 56% | **57.2%** (57.0% allowed for the fall-through) | run 063, `make check-layout` |
| Slice DRC, LVS, routing, antennas, equivalence | clean | clean (DRC in 720 s) | run 063 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | run 063 |
| Setup, top, slow | 0 | +0.047 ns | run 063 |
| Hold, top, slow and fast | 0 | +0.077 ns, +0.011 ns | run 063 |
| Top clock: slice pins, own registers, flat skew | 2.4 ns within 0.1 (pins within 0.05), 5.1 ns, 0.8 ns | 2.384 ns mean, 0.010 ns apart, 5.165 ns, 0.525 ns | run 063, `make clock-report` |
| Top static IR drop at virus power | 0.8% | 0.26% VDD (3.14 mV), 0.28% VSS (3.39 mV) at 281 mW | run 063 |
| Combined drop at the slices' pins, 1.25 times virus power | 2% a rail | 3.56 mV worst (0.30%), pass | run 063, `make ir-combined` |
| Top DRC, LVS, antennas, equivalence | clean | clean (DRC in 770 s) | run 063 |
| Flat timing, both levels' netlists and SPEF | setup and hold met | setup +0.031 ns, hold +0.020 ns | run 063, `make flat-timing` |
| Scan shift through every chain | all chains | slice 4, top 20, pass | run 063 |
| Placed instances | about 17,000 a slice, 80,000 in all | 29,057 a slice, 18,818 at the top, 135,046 in all | run 063, `make check-layout` |
| SRAMs | 18 | 18 | `make check-layout` |

The slice is 1453.44 x 869.40 um and the top 5920.32 x 1175.58 um, the
outlines of the first RTL freeze. Both instance counts are above the
estimates: placement adds about 2,600 buffers a slice for the library's
fanout limit of 8 and about 1,300 tie cells (`runs/001_head_depth.rst`),
`HEAD_DEPTH` 4 adds about 2,000 cells a slice and the fall-through about
900.

![Placed slice](doc/images/cistus_slice_place.png)

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`, findings up to F4), integration notes
  (`doc/integration.rst`) and the IR drop record (`doc/ir_drop.rst`, maps
  before and after on one scale with the limit marked).
- The slice's order miss of release 1.0 (B1): the head-queue fall-through
  holds the third order rule in all 40 pair backlog cases (3 cycles worst),
  with the review's cases F1 and F2 in the slice bench, each seen failing
  on a broken copy of the RTL (`make slice-bench-bad`). The slice's bench,
  coverage, mutants and gate simulation pass.
- `make formal-turn` proves on the RTL that the pair's read turn and
  empty-head rule decide no read with the fall-through, which is why the
  mutants that change only the turn survive (slice 21 and 23, top 19 and
  104).
- The virus window of the slice bench opens once the head queues are full,
  and `make virus-window` shows every SRAM written at each of its 248 edges.
- The slice ECO repairs setup on its own extraction after its reroute, puts
  back the setup uncertainty at the SRAM clock pins that the flow SDC's hold
  margin had replaced, and trades an SRAM read address's hold delay cell for
  a smaller one where setup is short (build 062b had missed by 0.145 ns).
- The top ECO narrows the slice clock pins' spread by resizing their delay
  chains instead of adding inverter pairs (run 060: 0.049 ns against 0.05).
- Both levels from a clean checkout to GDS with their ECOs, every step of
  `make signoff` passing and both sign-offs SIGNOFF PASS (run 063), and
  `signoff run --release` says SIGNOFF PASS at both levels on that build.
- Hand-off views (`make handoff`, with `make handoff-bad`) from run 063's
  databases; the combined drop of both levels (`make ir-combined`); the
  tester's rule on `scan_en`, asserted in the scan shift bench.

Open:
- The slice's utilization is 57.2% against the 56% target, above the 57.0%
  allowed for the fall-through. The two 32-bit head-queue inputs of a pair
  cost about 1,300 um2 of AND-OR gates rather than the 1,150 um2 of
  multiplexers estimated, and the clock tree came out 1,930 um2 larger.
  Two changes to the new logic gave no area back in synthesis
  (`runs/062_fall_through.rst`). The outline stays.
- The flow SDC's extra hold uncertainty at the slice's SRAM clock pins
  replaces the clock's setup uncertainty there from the clock tree on, so
  the flow's own repairs read the SRAM inputs 0.22 ns optimistic. The ECO
  corrects it; the SDC itself changes at the next rebuild of the slice.
- Top mutant 28 (a withheld catch-up read, visible only at a channel's last
  FIFO place) has no catching test, and the slice's 97 (`run_reserved`
  stuck at 1) is judged unable to change an output without a proof.
- The detailed router's stall in one tile (run 055a) was not seen again,
  so its tile is not known; the iteration bound stays.


Noticed and left as they are: the flow's message numbers FLW-0931, 0932 and
0942 are each used by two scripts; the slice's SRAMs have two supply
terminals a rail in the IR files; the top's hold at fast, +0.011 ns, is the
thinnest margin of run 063; the top bench's virus window opens at the
burst's first cycle, before records reach the packet buffer.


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
fails where any of them fails. It takes about two and a quarter hours with
12 threads a flow step and runs outside CI. A stage keeps its results while the content of its inputs is unchanged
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
