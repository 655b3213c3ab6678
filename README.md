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

![Routed top of run 067: four slices in a row on the south edge, the north band with the buffer SRAMs apart and the merge between them](doc/images/cistus_flc_layout.png)

The figures below come from run 067 (`runs/067_antenna_diodes.rst`), a
`make signoff` of commit `c214172` in a clean clone, with the slice's build
folder of `36c2851` copied in (the slice's flow is the same in both, so its
stages were current by content); later commits change documents only.
Each level's sign-off and its `signoff
run --release` say SIGNOFF PASS, and 14 of the 16 steps of `make signoff`
pass. **Two misses are open** (`signoff/pending`): the project's
strict antenna check fails the top at one slice pin, at a ratio of 200.1
against 200, and flat timing misses hold at fast by 0.014 ns at the input
`stream_ready`. The layout of release 1.2 (`b813ac5`) breaks the kit's
antenna rule in its GDS where sign-off's antenna check cannot see: inside
an SRAM of the slice (213.3 against 200, its slice rebuilt here), and at
slice pins of the top, where repairs after the diodes went in split nets
from them (the top of release 1.2 was not rebuilt here; run 067's first
top shows the splits).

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

## Antenna protection

Sign-off's antenna check runs check_antennas on the routed wires, which
sees no gate or wire inside a slice and of an SRAM only its pins' own
metal, and the kit's antenna deck counts a diode or driver that only a
higher metal joins. Every input pin of the slices and the SRAMs, and every
gate that one of them drives, now has an `sg13g2_antennanp` of its own on
the same net (`flow/lib/antenna.tcl`), placed before global routing, and
both ECOs give one again to each pin or gate whose net a repair split from
its diode, and stop when one is left without. `make check-antenna
LEVEL=...` runs a stricter copy of the kit's antenna deck, made at run
time, on the level's GDS with the macros' metal and gates, counting a
diode or driver only from the metal that joins it, and names the net at
each fault; `make check-antenna-bad` shows it failing a gate whose diode
joins only through Metal4. Run 067: the slice passes; the top fails at
`u_slice2/cfg_channel_enable[3]`, a Metal4 pin whose diode, 10.7 um away,
and driver join its net only through Metal5 (Ant.b 200.1 against 200, of
which 126 is the slice's own wire to its input buffer). Since sign-off does
not judge these faults, both levels have a `tool:` row in
`signoff/pending`, with `make check-antenna` standing in.

## Targets and results

Figures come from run 067 (commit `c214172`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 4 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase,burst_opposite`; top bench `test=virus` |
| Order at the slice ports (interface, third rule) | a later key ahead only within 12 cycles | 3 cycles worst over the 40 pair backlog cases | slice bench `test=drain_one` |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 and 19 | run 067 |
| Coverage, slice | 90% of lines and branches | 99.5% and 98.9% | run 067 |
| Mutants, top | 26 of 30 and 14 of 20 | 28 and 19 | run 067 |
| Coverage, top | 90% of lines and branches | 99.4% and 99.1% | run 067 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, and `--release` | run 067 |
| Setup, slice, slow | 0 | +0.078 ns | run 067 |
| Hold, slice, slow and fast | 0 | +0.147 ns, +0.037 ns | run 067 |
| Slice clock insertion at slow | 2.7 ns within 0.1 ns | 2.731 ns | run 067 |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.326 ns | run 067 |
| Slice static IR drop at virus power | 0.8% | 0.043% (0.51 mV) at 54.1 mW | run 067 |
| Slice utilization (cells over the core outside the SRAMs) | 56% | 53.4% (459,466 um2 in 860,947 um2) | run 067, `make check-layout` |
| Slice DRC, LVS, routing, antennas, equivalence | clean | clean (DRC in 838 s) | run 067 |
| Slice antenna rule on the GDS, SRAMs included (`make check-antenna`) | no fault | no fault | run 067 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, and `--release` | run 067 |
| Setup, top, slow | 0 | +0.040 ns (`u_packetizer.packet_count[5]` to `idle_due`) | run 067 |
| Hold, top, slow and fast | 0 | +0.122 ns, +0.020 ns | run 067 |
| Top clock: slice pins, own registers, flat skew | 2.4 ns within 0.1 (pins within 0.05), 5.1 ns, 0.8 ns | 2.395 ns mean, 0.016 ns apart, 5.123 ns, 0.470 ns | run 067, `make clock-report` |
| Top static IR drop at virus power, fed at the taps | 0.8% | 0.41% (4.88 mV, VSS), 0.36% (4.29 mV, VDD) at 253 mW | run 067 |
| Combined drop at the slices' pins, 1.25 times virus power | 2% a rail | 4.42 mV worst (0.37%), pass | run 067, `make ir-combined` |
| Top DRC, LVS, antennas, equivalence | clean | clean (DRC in 1,163 s) | run 067 |
| Top antenna rule on the GDS, slices and SRAMs included (`make check-antenna`) | no fault | **one site: 200.1 against 200 at `u_slice2/cfg_channel_enable[3]`** | run 067 |
| Flat timing, both levels' netlists and SPEF | setup and hold met | setup +0.040 ns at slow; **hold -0.014 ns at fast** (`stream_ready` to `u_stream_out.transfer_seen`) | run 067, `make flat-timing` |
| Supply taps reachable at the die edge | six a rail, three on each of north and south | 12 sources on 12 taps, none behind another net | run 067, `make check-layout` |
| Scan shift through every chain | all chains | slice 4, top 20, pass | run 067 |
| Placed instances | about 17,000 a slice, 80,000 in all | 28,670 a slice, 19,134 at the top, 133,814 in all | run 067, `make check-layout` |
| SRAMs | 18 | 18 | `make check-layout` |

The slice is 1453.44 x 869.40 um and the top 5920.32 x 1175.58 um, the
outlines of the first RTL freeze. At 53.4% the slice's cells would fit a
smaller core at 56%; that outline change is left to a job of its own.
Both instance counts are above the estimates: placement adds about 2,600
buffers a slice for the library's fanout limit of 8 and 537 tie cells
(`runs/001_head_depth.rst`, `runs/064_area_recovery.rst`), `HEAD_DEPTH` 4
adds about 2,000 cells a slice, the fall-through about 900 and the antenna
diodes 416 a slice and 1,194 at the top.

![Placed slice](doc/images/cistus_slice_place.png)

## Status

Closed:
- Antenna protection at the macro pins (run 067): diodes at every slice
  and SRAM input pin and every gate that they drive, kept through the
  repairs of both ECOs; the strict antenna check on both levels' GDS
  (`make check-antenna`, its `-bad` case, and a step of `make signoff`).
  The slice passes it; the SRAM site of release 1.2's slice is gone.
- The slice ECO's no-change exit routes with the detailed router, and the
  slice ECO stops on a signal net without wires, as the top's does.
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`, findings up to F4), integration notes
  (`doc/integration.rst`) and the IR drop record (`doc/ir_drop.rst`, maps
  before and after on one scale with the limit marked).
- The slice's area (run 064): its cells by class at every stage
  (`runs/064_area_classes.tcl`), the clock tree sized by level
  (`sg13g2_buf_8` above `sg13g2_buf_4` leaf clusters, 22,765 um2 against
  51,718), the trunk and SRAM branch tuned on the built tree, tie cells
  shared up to the fanout limit (537 against 1,420). The layout check
  fails above 56%.
- The flow SDC sets the clock's setup uncertainty again at the slice's SRAM
  clock pins beside its extra hold uncertainty, so every repair from the
  clock tree on reads those pins as sign-off does.
- The slice ECO buffers an input port's first gate that still breaks the
  antenna rule after its repair rounds. Setup repair in both ECOs swaps no
  pins, which their reroute would miss, and the top's first repair removes
  no buffers, which stopped it with GRT-0703 (the first two starts of run
  065).
- The slice's order miss of release 1.0 (B1), closed in release 1.1 by the
  head-queue fall-through, with the review's cases F1 and F2 in the slice
  bench; `make formal-turn` proves the pair's read turn; `make
  virus-window` shows every SRAM written at each of the window's 248 edges.
- The top's supply taps at the die edge (`flow/cistus_flc/pdn_taps.tcl`),
  the abstract's supply pins on them and sign-off's sources on them; `make
  check-layout` fails a source off a tap of its rail, a tap that another
  net touches and a rail without three taps on each edge
  (`runs/066_supply_taps.rst`, `make check-layout-bad`).
- The top ECO's last round ends with the detailed router, and the ECO
  stops on a signal net without wires (run 066 left four such nets open).
- Releases 1.1 (run 063) and 1.2 (runs 066 and 066b) passed every step of
  `make signoff` as it stood then; release 1.2's GDS breaks the antenna
  rule as above, which neither sign-off nor its steps judged.

Open:
- The strict antenna check fails the top of run 067 at one site:
  `u_slice2/cfg_channel_enable[3]`, Ant.b 200.1 against 200 to Metal4
  (`signoff/pending`). The pin is on Metal4, its diode and driver join the
  net only through Metal5, and the slice's own wire from the pin to its
  input buffer takes 126 of the 200. A diode joined on Metal4 or below, or
  a diode inside the slice beside each input port's first gate, would
  protect it; neither is built yet.
- Flat timing misses hold at fast by 0.014 ns, from the input
  `stream_ready` to `u_stream_out.transfer_seen`, and by 0.008 ns to
  `u_stream_out.skid_count[0]`, in both modes (run 067, `signoff/pending`).
  The port is timed from the flat mean clock arrival, earlier than the
  top's own mean, and the flow SDC repairs only the scan inputs for hold
  with margin against it; the top's own sign-off reads no hold miss.
- Sign-off's antenna check cannot judge faults across a macro's edge or
  inside it, so both levels keep a `tool:` row, with `make check-antenna`
  standing in.
- No run has built both levels from an empty folder in one pass: run 067
  built the slice and the top from empty in two folders of the same flow.
- Top mutant 28 (a withheld catch-up read, visible only at a channel's last
  FIFO place) has no catching test, and the slice's 97 (`run_reserved`
  stuck at 1) is judged unable to change an output without a proof. The
  benches are locked, so both wait for a later job.
- The detailed router's stall in one tile (run 055a) was not seen again,
  so its tile is not known; the iteration bound stays.

Noticed and left as they are: a slice pin's diode is placed 8 um outside
the slice edge, and where the pins stand a micron apart legalization puts
it up to 28 um away, so the top's ECO counts a diode within 40 um and
adds one again in each round for some 17 gates in the crowded merge
fence, whose diodes land farther (run 067: 17, 17); the header comment of
`rtl/run_encoder.sv` still says that an overflow pulse comes in the cycle
in which the record would have been written and that a data record always
finds its reserved place, where `doc/interface.rst` gives the cycle after
and the staging-full case (the RTL is frozen); the top's drop rose with
the taps (VSS 3.39 to 4.71 mV in run 066, 4.88 mV in run 067) and stays
under 0.8%; the smaller tree cells widened the slice's skew (0.263 to
0.326 ns); the top's clock tree is still `sg13g2_buf_16` throughout, which
none of its figures calls to change; the ECOs find the nets to reroute from
the cells that changed master or place, so any other netlist edit there
needs its own reroute; both ECOs repeat the nine lines that stop on a
signal net without wires, which a shared procedure in `flow/lib/eco.tcl`
would serve, at the cost of rebuilding both ECOs; `flow/lib/ties.tcl` repeats six lines of the older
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
each and then the project's own checks (the strict antenna check of each
level's GDS, four-state simulation, scan shift, clock reports, flat timing,
layout checks and the combined IR drop), and fails where any of them fails. Run it as `make signoff NUM_CORES=12
SIGNOFF_CORES=6` on a 15-core machine; the top's flow steps and ECO take
`NUM_CORES` threads too unless `TOP_CORES` is set. It runs outside CI and
writes each step's wall time to `build/signoff_all/times.txt`. Measured: 2 h 06 min (run 063), 2 h 20 min (run 065) and 3 h 04 min (run 066, beside other runs) at 12 threads, 3 h 48 min with the top at 4 threads, and 2 h 08 min in run 067 with the slice already built (about 50 min more from empty). The top's build takes most of it (71 min in run 065, 91 min in run 067, about 40 of them in its ECO's extraction rounds), the top's sign-off 14 to 22 min, the antenna checks 5 min (slice) and 17 min (top) beside the builds and sign-offs, and the other own checks about 12 min. A stage keeps its results while the content of its inputs is unchanged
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
`check-layout`, `check-antenna` and `ir-combined`, each with a `-bad`
target that shows it failing on a broken input. Builds go to `build/`, which is not committed.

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
