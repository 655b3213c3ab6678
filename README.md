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

![Placed slice: four SRAMs at the corners, pins in the two 40 um gaps](doc/images/cistus_slice_place.png)

The slice after placement (run 049). The slice is signed off: its full
`signoff` run says **SIGNOFF PASS** (runs 052 and 053). The top is routed to
GDS but **not signed off**. Its open items are listed below and in
`signoff/pending`.

![Routed top: four slices in a row on the south edge, the north band with the buffer SRAMs](doc/images/cistus_flc_layout.png)

The routed top after its ECO (run 054).

## RTL freeze

The RTL is frozen at commit `c404f23`. That commit made `HEAD_DEPTH` 4 and
gave the pair read arbiter its final order (an empty head queue first, then
the channel popped in the cycle, then turns), after the slice bench found
newer keys passing a draining channel's older records (`runs/049_head_depth_arbiter.rst`).
Later commits change benches, flow, constraints and documents only. Coverage
(90% of lines and branches) and mutants run in CI.

## Targets and results

Layout figures come from the named run in `runs/`, all with the RTL of
`c404f23`: the slice's from commit `48f59b0` (runs 052 and 053), the top's
from commit `28f0e03` (run 054, whose database was placed and routed by the
flow of `0bc6b7e`). Bench, coverage and mutant figures come from run 052 and
from `.ci/run` on a clean checkout of the commit that adds this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 7 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase`, `test=burst_opposite`; top bench `test=virus` |
| Mutants, slice and top | 26 of 30 and 14 of 20 | slice 29 and 19, top 29 and 18 | run 052, CI |
| Line and branch coverage | 90% | slice 100% and 100%, top above 99% | run 052, CI |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** | run 052 |
| Setup, slice, slow | 0 | +0.045 ns | run 052 |
| Hold, slice, slow and fast | 0 | +0.179 ns, +0.026 ns | run 052 |
| Slice clock insertion at slow | 2.7 ns within 0.1 ns | 2.623 ns | run 052, `make clock-report` |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.277 ns, SRAM clocks level | run 052 |
| Slice static IR drop at virus power | 0.8% | 0.057% (0.69 mV), 59.9 mW | run 052 |
| Slice DRC, LVS, routing, antennas, equivalence, gate simulation | clean | clean | run 052 |
| Slice utilization (cells over core outside SRAMs) | 56% | 56.3% | `make check-layout`, run 051 |
| Top sign-off | SIGNOFF PASS | **FAIL**, every miss in `signoff/pending` | run 054 |
| Setup, top, slow | 0 | **-1.29 ns** (11 endpoints: scan inputs, one configuration register into a slice, two gate enables) | run 054 |
| Hold, top, slow and fast | 0 | met | run 054 |
| Top clock: slice pins, own registers, flat skew | 2.4 ns (pins within 0.05), 5.1 ns, 0.8 ns | 2.488 ns (within 0.041), 5.167 ns, 0.493 ns | run 054, `make clock-report` |
| Top static IR drop at virus power | 0.8% | **7.24%** VDD, **5.55%** VSS | run 054 |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | 6.0 um | `make check-layout`, run 054 |
| Channels between slices | 20 um, 30 at most | 20.16 um | same |
| Flat timing, both levels' netlists and SPEF | setup and hold met | **setup -2.44 ns** (reset recovery into the slices), hold +0.002 ns | `make flat-timing`, runs 053 and 054 |
| Placed instances | about 17,000 a slice, 80,000 in all | 28,203 a slice, 19,048 at the top, 131,860 in all | runs 052, 054 |
| SRAMs | 18 | 18 | `make check-layout` |

The slice is 1453.44 x 869.40 um and the top 5920.32 x 1175.58 um. Both instance
counts are above the estimates: placement adds about 2,600 buffers a slice for
the library's fanout limit of 8 and about 1,300 tie cells
(`runs/001_head_depth.rst`), and `HEAD_DEPTH` 4 adds about 2,000 cells a
slice.

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model (`model/`) and the fixed cases it writes (`tests/cases/`).
- RTL of every unit at full size, frozen at `c404f23`.
- Slice and top testbenches, all runs passing, with coverage and mutants in CI.
- Constraints of both levels in both modes, and the slice flow through
  placement in CI with its floorplan, scan and early sign-off checks.
- The slice: scan, clock tree to the plan, routing, ECO, GDS, views for the
  top (each corner written in an OpenROAD session of its own) and a full
  sign-off run that passes. Its IR map at the virus window is
  `doc/images/cistus_slice_ir_before.png`.
- The project's own checks (four-state simulation, scan shift, clock report,
  flat timing, layout), each shown failing on a broken input.

Open:
- Top (run 054, each with its figure in `signoff/pending`): setup on 11
  long paths into the slices and two gate enables, slew and load on long nets
  into slice inputs, one antenna net, clock-pin slew at typical on two pins,
  and static IR drop of 7.2% where 0.8% is allowed. The supply enters only
  at the north and south edges on horizontal TopMetal2, so the slices' current
  runs vertically on TopMetal1 to the middle of the die. The map
  `doc/images/cistus_flc_ir_before.png` is the "before" map for that work.
- Flat timing misses setup by 2.44 ns on the reset recovery path from the
  top's reset synchronizer into the slices' registers, which each level's own
  run meets against its budget.
- The slice can still break the ordering bound of `doc/interface.rst`
  (Order, third rule) in one pattern that no bench run covers: a channel
  draining a backlog while its pair partner writes a run every second cycle
  with older keys. The draining channel takes the refills, so the partner's
  records leave up to 32 cycles after their runs ended (12 allowed), and the
  wait grows by one a record. A fix needs the arbiter to see key order across
  the pair, an RTL change after the freeze, so it goes in as an ECO.
- Mutant survivors without a test that catches them: slice 19 and 99, top 19,
  95 and 104 (the pair's read turn, and a free-place case that no real reset
  reaches). The mutants checks pass.
- `make signoff` from a clean checkout has not finished yet. A run on a
  clean clone of `0bc6b7e` (four threads a step, and no HOME, as in CI)
  built the slice and its views and ran its sign-off, which failed on the
  SRAM load check that `48f59b0` fixed and on LVS, where magic's extraction
  crashed. The same extraction finished with HOME set, so `make signoff`
  needs a HOME. The top's steps were still running at this commit.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 and GNU make, with the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, side by side:
- `signoff run signoff/cistus_slice.toml --only lock,design,bench,coverage,mutants`
  and the same for `signoff/cistus_flc.toml`,
- the fixed cases against their generator,
- `make slice-place`, `make check-floorplan`, `make check-floorplan-bad` and
  `make early-slice`,
- `make top-synth` and `make early-top`,
- `make xcheck` and `make xcheck-bad`, and the slice's scan shift check.

`make signoff` rebuilds both levels to GDS, ECOs included, runs `signoff` on
each and then the project's own checks, and fails where any of them fails. It
takes hours and runs outside CI. A stage keeps its results while the content
of its inputs is unchanged (`scripts/stage_refresh.sh`), whatever their dates.

Other targets: `make slice-synth`, `slice-floorplan`, `slice-cts`,
`slice-route`, `slice-final` (with `slice-eco`), `slice-views`,
`slice-signoff`, `top-floorplan`, `top-final` (with `top-eco`),
`top-signoff`, and the project's own checks `make xcheck`, `scan-check`,
`scan-check-top`, `clock-report`, `flat-timing` and `check-layout`, each with
a `-bad` target that shows it failing on a broken input. Builds go to
`build/`, which is not committed.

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
