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

The slice after placement (run 020). The design is **not signed off**: the
trial netlist is placed, and routing, GDS and the sign-off runs are open.

## Targets and results

Figures come from commit `ed29a42` (a clean checkout through `.ci/run`) where
the run is a bench run or CI, and from the named run in `runs/` otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 7 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase`, `test=burst_opposite`; top bench `test=virus` |
| Placed setup, slice, slow corner, scan, OCV 5%, 220 ps | WNS no worse than -0.365 ns | +0.03 ns, TNS 0 | CI `make slice-place`; runs 020 |
| Setup after the clock tree, slice | 0 | -0.017 ns | run 021 |
| Placed setup, top (trial, no repair) | 0 | -1.54 ns | run 028 (open) |
| Slice utilization (cells over core outside SRAMs) | 56% | 48.8% placed, 56.1% after tree and repair | runs 020, 021 |
| Placed instances per slice (HEAD_DEPTH 3) | about 17,000 | 24,012 (26,039 at depth 4) | runs 018, 019 |
| Top's own cells at synthesis | about 12,000 | 13,276 | run 026 |
| SRAMs | 18 | 18 (4 per slice, 2 at the top) | `make check-layout` |
| Slice clock insertion, slow | 2.7 ns within 0.1 ns | 1.60 ns (open) | `make clock-report` on run 021's database |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.26 ns | same |
| Mutants, slice and top | 26 of 30 and 14 of 20 | pass at both levels | CI `signoff --only mutants` |
| Line and branch coverage | 90% | slice 100%, top 99.6% and 99.5% | `signoff --only coverage` |
| Static IR drop per level at virus power | 0.8% | not run | open |
| Flat skew, insertion from the top pin | 0.8 ns, 5.1 ns | not run | open |

The slice core is 1445.76 x 816.48 um (die 1453.44 x 824.04 um) and the top
die drafted around it is 5920.32 x 1130.22 um. Both instance counts are above
the estimates: placement adds about 2,600 buffers for the library's fanout
limit of 8 and about 1,300 tie cells, so the design will have about 115,000
placed instances in all rather than 80,000 (`runs/001_head_depth.rst`).

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model (`model/`) and the fixed cases it writes (`tests/cases/`).
- RTL of every unit at full size; `HEAD_DEPTH` is 3, nearest the estimate, with
  a three-edge refill loop so that one backlogged channel drains at one record
  per cycle.
- Slice and top testbenches, all runs passing, with mutants in CI.
- Constraints of both levels in both modes; the slice flow through placement
  at 7.299 ns with scan and clock gates; the top's full-size synthesis with the
  slice as a black box and its floorplan draft; the early sign-off run of both
  levels.

Open:
- The slice's clock tree reaches 1.60 ns of insertion against 2.7 ns, and the
  SRAM clock pins are not yet clocked early, so 522 hold buffers sit on SRAM
  inputs.
- The top merge loop misses placed setup by up to 1.54 ns because the placer
  keeps each slice queue beside its slice; the queues and merge must be held
  together at the centre of the north band.
- Routing, GDS, hand-off views and the full `signoff run` at both levels, IR
  drop, flat timing, DRC and LVS have not been run.
- Coverage is not yet a CI check; it follows RTL freeze.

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
- `make top-synth` and `make early-top`.

Other targets: `make slice-synth`, `slice-floorplan`, `slice-cts`,
`slice-route`, `slice-final`, `top-floorplan`, and the project's own checks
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
