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
`signoff` run says **SIGNOFF PASS** (run 055c, with the supply grid of
`6a6dbed` and the ECO of `dbce20c`). The top is **not signed off**: its last
full sign-off run (054) was on the former grid, and the top is being built
again on the new one. Its open items are listed below and in
`signoff/pending`.

![Routed top: four slices in a row on the south edge, the north band with the buffer SRAMs](doc/images/cistus_flc_layout.png)

The routed top after its ECO (run 054, former grid).

## RTL freeze

The RTL is frozen at commit `c404f23`. That commit made `HEAD_DEPTH` 4 and
gave the pair read arbiter its final order (an empty head queue first, then
the channel popped in the cycle, then turns), after the slice bench found
newer keys passing a draining channel's older records (`runs/049_head_depth_arbiter.rst`).
Later commits change benches, flow, constraints and documents only. Coverage
(90% of lines and branches) and mutants run in CI.

## Targets and results

Layout figures come from the named run in `runs/`, all with the RTL of
`c404f23`: the slice's from run 055c (flow of `dbce20c`, figures committed
in `11305cf`), the top's from run 054 (commit `28f0e03`, placed and routed by
the flow of `0bc6b7e`, on the former grid). Bench, coverage and mutant
figures come from run 055c and from `.ci/run` on a clean checkout of the
commit that adds this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 7 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase`, `test=burst_opposite`; top bench `test=virus` |
| Mutants, slice and top | 26 of 30 and 14 of 20 | slice 29 and 19, top 29 and 18 | run 055c, CI |
| Line and branch coverage | 90% | slice 100% and 100%, top above 99% | run 055c, CI |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** | run 055c |
| Setup, slice, slow | 0 | +0.107 ns | run 055c |
| Hold, slice, slow and fast | 0 | +0.250 ns, +0.051 ns | run 055c |
| Slice clock insertion at slow | 2.7 ns within 0.1 ns | 2.666 ns | run 055c |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.246 ns | run 055c |
| Slice static IR drop at virus power | 0.8% | 0.07% VDD (0.88 mV), 0.10% VSS (1.17 mV), 60.1 mW | run 055c |
| Slice DRC, LVS, routing, antennas, equivalence, gate simulation | clean | clean | run 055c |
| Slice utilization (cells over core outside SRAMs) | 56% | 56.3% | `make check-layout`, run 051 |
| Top sign-off | SIGNOFF PASS | **FAIL** on the former grid, every miss in `signoff/pending`; not yet run on the new grid | run 054 |
| Setup, top, slow | 0 | **-1.29 ns** (11 endpoints: scan inputs, one configuration register into a slice, two gate enables) | run 054 |
| Hold, top, slow and fast | 0 | met | run 054 |
| Top clock: slice pins, own registers, flat skew | 2.4 ns (pins within 0.05), 5.1 ns, 0.8 ns | 2.488 ns (within 0.041), 5.167 ns, 0.493 ns | run 054, `make clock-report` |
| Top static IR drop at virus power | 0.8% | **7.24%** VDD, **5.55%** VSS on the former grid; new grid, estimate with the slices and SRAMs only: 1.08 mV VDD, 1.35 mV VSS | run 054; `make top-ir-estimate`, run 055 |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | 6.0 um | `make check-layout`, run 054 |
| Channels between slices | 20 um, 30 at most | 20.16 um | same |
| Flat timing, both levels' netlists and SPEF | setup and hold met | **setup -2.44 ns** (reset recovery into the slices), hold +0.002 ns | `make flat-timing`, runs 053 and 054 |
| Placed instances | about 17,000 a slice, 80,000 in all | 28,230 a slice (run 055c), 19,048 at the top, 131,968 in all | runs 055c, 054 |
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
  sign-off run that passes (run 055c). Its IR maps at the virus window are
  `doc/images/cistus_slice_ir_before.png` (run 052) and
  `doc/images/cistus_slice_ir_after.png` (run 055c, drawn against the 9.6 mV
  limit).
- The supply grid of both levels (`runs/055_top_grid.rst`, `doc/spec.rst`,
  Power grid): the slices' TopMetal1 pins run from edge to edge at a 24th of
  the slice pitch, the top's straps continue them and are joined to them at
  the slices' edges, and 16 um TopMetal2 pairs carry the current along the
  die from the taps on the outermost pairs. On the top's floorplan the drop
  at the slices' pins is estimated at 1.08 mV (VDD) and 1.35 mV (VSS)
  against 60.2 and 46.5 mV with the former grid (`make top-ir-estimate`,
  slices and SRAMs only).
- The project's own checks (four-state simulation, scan shift, clock report,
  flat timing, layout), each shown failing on a broken input.

Open:
- The top on the new grid: being built again (run 055); sign-off, the IR
  map "after" and the project's own checks on it are still to run. Run 054,
  on the former grid, failed on setup (11 long paths into the slices and two
  gate enables, after the ECO's reroute made detours of up to 4.6 mm), slew
  and load on such nets, one antenna net, clock-pin slew at typical on two
  pins and IR drop (7.24%, `doc/images/cistus_flc_ir_before.png`), each in
  `signoff/pending`. Its DRC run did not finish. Since then the ECOs
  estimate the wires of the nets that their repairs make, repair antennas
  with a margin, and the top holds the slices' `rst_n` pins to the slices'
  own budget (`constraints/cistus_flc_func.sdc`).
- Flat timing misses setup by 2.44 ns on the reset recovery path from the
  top's reset synchronizer into the slices' registers (runs 053 and 054). The
  slices' timing views carry no recovery arc from `rst_n`, so the top was
  not held to the slices' 3.0 ns budget; it is now, from run 055 on.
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
- `make signoff` from a clean checkout: a run on a clean clone of `22320a5`
  (the former grid; 6 threads a step, 4 for sign-off) was still in the top's
  DRC when this README was written; see `runs/` for its outcome. `make
  signoff` gives the tools a home folder when HOME is unset, since magic's
  extraction in the LVS check stops without one.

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
`slice-route`, `slice-final` (with `slice-eco`), `slice-views`, `slice-ir-map`,
`slice-signoff`, `top-floorplan`, `top-final` (with `top-eco`),
`top-signoff`, `top-ir-map`, `top-ir-estimate` (a drop estimate of the grid from the floorplan on), and the project's own checks `make xcheck`, `scan-check`,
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
