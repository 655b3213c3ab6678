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

The slice after placement (run 020). Both levels are routed to GDS, but the
design is **not signed off**: the slice's full sign-off run fails on two
items and the top's on several, all listed in `signoff/pending`.

## Targets and results

Bench and CI figures come from commit `34718c3` through `.ci/run` on a clean
checkout. Layout figures come from the named run in `runs/`, made with the
RTL and flow of that commit (the top's run used slice views written from the
slice's routed database of run 039).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 7 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase`, `test=burst_opposite`; top bench `test=virus` |
| Mutants, slice and top | 26 of 30 and 14 of 20 | pass at both levels | CI |
| Line and branch coverage | 90% | slice 100%, top 99.6% and 99.5% | CI |
| Placed setup, slice, slow, scan, OCV 5%, 220 ps | WNS no worse than -0.365 ns | +0.03 ns | CI `make slice-place`, run 020 |
| Setup, slice, sign-off at slow | 0 | **-0.067 ns** (4 endpoints at one SRAM's read address) | run 042 |
| Hold, slice, sign-off at fast | 0 | +0.048 ns | run 042 |
| Slice clock insertion at slow | 2.7 ns within 0.1 ns | 2.66 ns | run 042 |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.28 ns, SRAM clocks 0.50 ns early | run 042 |
| Slice static IR drop at virus power | 0.8% | 0.066% (0.79 mV), 59.4 mW | run 042 |
| Slice DRC, LVS, routing, antennas | clean | clean | run 042 |
| Slice utilization (cells over core outside SRAMs) | 56% | 56.1% | run 042 |
| Placed setup, top, slow | 0 | +0.01 ns with the merge fence (-1.54 ns without) | runs 030, 028 |
| Setup, top, sign-off at slow | 0 | **-7.80 ns** (four nets routed through the slices' edge margins) | run 036 |
| Hold, top, sign-off | 0 | **-0.26 ns** at slow, -0.07 ns at fast (buffer SRAM inputs) | run 036 |
| Top clock: slice pins, own registers, flat skew | 2.4 ns, 5.1 ns, 0.8 ns | **1.98 ns, 4.66 ns, 0.99 ns** | run 036 |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | 6.0 um | `make check-layout`, run 036 |
| Channels between slices | 20 um, 30 at most | 20.16 um | same |
| Top static IR drop at virus power | 0.8% | not reached (gate simulation stops first) | run 036 |
| Placed instances | about 17,000 a slice, 80,000 in all | 25,765 a slice, 120,937 in all | runs 042, 036 |
| SRAMs | 18 | 18 | `make check-layout` |

The slice is 1453.44 x 824.04 um and the top 5920.32 x 1130.22 um. Both
instance counts are above the estimates: placement adds about 2,600 buffers a
slice for the library's fanout limit of 8 and about 1,300 tie cells
(`runs/001_head_depth.rst`), and the top's own logic is 13,276 cells at
synthesis.

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model (`model/`) and the fixed cases it writes (`tests/cases/`).
- RTL of every unit at full size; `HEAD_DEPTH` is 3, nearest the estimate, with
  a three-edge refill loop so that one backlogged channel drains at one record
  per cycle.
- Slice and top testbenches, all runs passing, with coverage and mutants in CI.
- Constraints of both levels in both modes, and the slice flow through
  placement at 7.299 ns in CI with its floorplan, scan and early sign-off
  checks.
- The slice's clock tree to the plan, its routing, GDS, DRC, LVS and IR drop.
- The project's own checks (four-state simulation, scan shift, clock report,
  flat timing, layout), each shown failing on a broken input.

Open (each in `signoff/pending` with its figure):
- Slice: setup -0.067 ns at one SRAM's read address and 67.9 fF on one SRAM
  output against 64 fF. The hand-off views predate the last ECO.
- Top: four nets routed through the slices' 3.84 um edge margins (the margins
  are now blocked, not yet rebuilt), hold at the buffer SRAMs, clock insertion
  tuned on estimated wires, and scan outputs of chains 16 to 19 live in
  operation, which stops gate simulation and so power and IR drop.
- Flat timing across the levels has not been run on final netlists.
- RTL freeze is not declared: the remaining misses are in the flow, and the
  freeze follows the next clean run of both levels.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 and GNU make, with the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, side by side:
- `signoff run signoff/cistus_slice.toml --only lock,design,bench,mutants` and
  the same for `signoff/cistus_flc.toml`,
- the fixed cases against their generator,
- `make slice-place`, `make check-floorplan`, `make check-floorplan-bad` and
  `make early-slice`,
- `make top-synth` and `make early-top`,
- `make xcheck` and `make xcheck-bad`, and the slice's scan shift check.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then
the project's own checks; it takes hours and runs outside CI.

Other targets: `make slice-synth`, `slice-floorplan`, `slice-cts`,
`slice-route`, `slice-final`, `slice-views`, `top-floorplan`, `top-final`, and
the project's own checks
`make xcheck`, `scan-check`, `clock-report`, `flat-timing` and `check-layout`,
each with a `-bad` target that shows it failing on a broken input. Builds go to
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
