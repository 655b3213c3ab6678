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
`6a6dbed` and the ECO of `dbce20c`). The top is **not signed off**: on the
new grid (runs 055 and 055d) its IR drop, antennas, hold, LVS, equivalence
and gate simulation pass, setup misses by 0.56 ns on five paths, a few load,
slew and fanout limits are missed, and its DRC has not finished on the new
grid (it passed on the former grid's clean build, run 056). Its
open items are listed below and in `signoff/pending`.

![Routed top: four slices in a row on the south edge, the north band with the buffer SRAMs](doc/images/cistus_flc_layout.png)

The routed top after its ECO (run 055; run 055d differs by eight delay
cells).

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
in `11305cf`), the top's from run 055d (the base of run 055, built by the
flow of `e1af749`, and the ECO of the commit that adds this README; sign-off
without DRC) or, where named, run 055 (same base, ECO of `dbce20c`, its DRC
still running), and the former grid's from run 054 (commit `28f0e03`). Bench, coverage and mutant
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
| Top sign-off | SIGNOFF PASS | **not signed off**: setup, electrical and DRC (not finished), every miss in `signoff/pending` | runs 055d, 055 |
| Setup, top, slow | 0 | **-0.563 ns** (5 endpoints: three packet buffer write-address bits, one gate enable, one read-data bit); former grid -1.29 ns | run 055d; run 054 |
| Hold, top, slow and fast | 0 | met | run 055d |
| Top clock: slice pins, own registers, flat skew | 2.4 ns within 0.1 (pins within 0.05), 5.1 ns, 0.8 ns | **2.514 ns**, **0.053 ns apart**, 5.134 ns, 0.441 ns (run 055: 2.409 ns, 0.166 ns apart) | run 055d, `make clock-report` |
| Top static IR drop at virus power | 0.8% | 0.23% VDD (2.74 mV), 0.25% VSS (2.95 mV) at 278 mW (same in 055d); former grid 7.24% and 5.55% | runs 055, 055d; run 054 |
| Top antennas, LVS, equivalence, gate simulation, power grid | clean | clean | run 055d |
| TopMetal2 lines over 5 um wide, side by side over 50 um | 5 um apart | 6.0 um | `make check-layout`, run 055 |
| Channels between slices | 20 um, 30 at most | 20.16 um | same |
| Flat timing, both levels' netlists and SPEF | setup and hold met | **setup -0.563 ns** (the top's own write-address paths, one path into a slice at -0.035 ns), hold +0.043 ns; reset recovery met (former: -2.44 ns) | `make flat-timing`, runs 055c and 055d |
| Scan shift through every chain | all chains | slice 4, top 20, pass | `make scan-check`, `scan-check-top`, runs 055c, 055 and 055d |
| Placed instances | about 17,000 a slice, 80,000 in all | 28,230 a slice, 19,042 at the top, 131,962 in all | `make check-layout`, runs 055c and 055d |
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
- The top on the new grid (runs 055 and 055d, `runs/055_top_grid.rst`):
  setup -0.563 ns on five paths, the worst three from the packet buffer's
  `write_valid`, whose register and gates drive 100 to 190 fF of wire that
  the ECO's reroute left; slew, load and fanout just over their limits on a
  few pins; the slice clock pins at 2.514 ns and 0.053 ns apart (2.4 within
  0.1, and 0.05), after the ECO delayed the two early slices' last buffers
  (run 055: 2.409 ns and 0.166 ns apart); DRC not finished (the top's decks
  take several hours each). Each stands in `signoff/pending`. IR drop (0.23%
  and 0.25%), antennas and clock-pin slew pass, and the IR map "after" is
  `doc/images/cistus_flc_ir_after.png` (run 055). The build folder's base
  stages were partly rebuilt after run 055 by a make that saw the slice
  views' content change; the ECO'd databases came from the kept base, and a
  clean rebuild of the top is the next step.
- Flat timing misses setup by 0.563 ns: the top's own write-address paths
  above and one path into `u_slice3` (-0.035 ns). The reset recovery into
  the slices (-2.44 ns in runs 053 and 054) is met, since the top now holds
  the slices' `rst_n` pins to the slices' own 3.0 ns budget, which their
  timing views do not carry.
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
- `make signoff` from a clean checkout ran to its end once, on a clean clone
  of `22320a5` (the former grid; 6 threads a step, 4 for sign-off; 6.5
  hours): "10 passed, 3 failed" (`runs/056_clean_signoff.rst`). The slice
  was signed off (SIGNOFF PASS); the top's sign-off failed on a pending row
  that that build did not need and kept its other misses open, and its DRC
  passed (4.5 hours); the top's clock report and flat timing failed. It has
  not yet run on the new grid. `make signoff` gives the tools a home folder
  when HOME is unset, since magic's extraction in the LVS check stops
  without one.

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
