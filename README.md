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

The figures below come from one run of `make signoff` on a fresh clone (run
060, commit `0151fb8`; `runs/060_clean_signoff.rst`), in which all 14 steps
pass. Run 061, a clean `make signoff` of `cbc86bc` (the same build inputs)
left alone from start to end, gave the same figures
(`runs/061_clean_signoff.rst`). **The design is not signed off.** The slice's sign-off says SIGNOFF
OPEN: every layout, timing, power and IR check passes, and its bench,
coverage, mutant and gate simulation checks stay open on one listed miss of
the slice's ordering rule. The top's sign-off says SIGNOFF OPEN only on
`levels`, which takes the slice's verdict: its timing, electrical limits,
clocks, IR drop, DRC, LVS, antennas, gate simulation, equivalence, coverage
and mutants pass. The project's own checks pass at both levels: four-state
simulation, scan shift through all 4 and 20 chains, clock reports, clock
slew, flat timing in both modes at slow and fast, layout checks and the
combined IR drop.

## Release 1.0

Release 1.0 is commit `0151fb8`, whose clean `make signoff` (run 060) gives
the figures below. It goes out from that run's routed databases, with the
slice's order miss listed in `signoff/pending`, and it is not signed off.
`signoff run --release` on run 060's build says SIGNOFF FAIL at the slice,
on bench, coverage, mutants and gate simulation (the order miss), and
SIGNOFF FAIL at the top on `levels` alone (30 checks pass). Later commits
change documents, run records, the pending list, the path from which `make
handoff` takes the top's slice views, and the flat timing check's handling of
unconnected pins, and no input of either level's build.

## RTL freeze

The RTL is frozen at commit `c404f23`, which made `HEAD_DEPTH` 4 and gave the
pair read arbiter its order (an empty head queue first, then the channel
popped in the cycle, then turns; `runs/049_head_depth_arbiter.rst`). The
slice bench's pair backlog order cases (in `test=drain_one`) fail on it: a
later key leaves up to 121 cycles after an older record's run ended, against
the 12 of the interface's third order rule. Three arbiter designs that order
the reads by key could not hold the bound at a head depth of 4, and 5 or 6
would be needed, outside the 2 to 4 that the specification allows, so the
freeze stays and the miss is listed (`signoff/pending`,
`doc/design_review.rst` row B1). Later commits change benches, flow,
constraints and documents only.

## Targets and results

Figures come from run 060 (commit `0151fb8`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record latency, slice, one channel | at most 10 cycles | 7 cycles | slice bench `test=latency` |
| Throughput over the virus burst's drain | 1000 records per 1,000 cycles | 1000 | top bench `test=virus` |
| Lossless 256-cycle alternating burst | no loss, in and opposite phase, any wrap | no loss | slice bench `test=burst_in_phase`, `test=burst_opposite`; top bench `test=virus` |
| Order at the slice ports (interface, third rule) | a later key ahead only within 12 cycles | **121 cycles** in the pair backlog cases | slice bench `test=drain_one` |
| Mutants, top | 26 of 30 and 14 of 20 | 30 and 20 | run 060 |
| Mutants and coverage, slice | 26 of 30 and 14 of 20; 90% | **not measured** (need every run to pass); 29 and 19, 100% before the order cases | run 055c |
| Coverage, top | 90% of lines and branches | 99.6% and 99.5% | run 060 |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (bench, coverage, mutants, gate simulation) | run 060 |
| Setup, slice, slow | 0 | +0.073 ns | run 060 |
| Hold, slice, slow and fast | 0 | +0.252 ns, +0.050 ns | run 060 |
| Slice clock insertion at slow | 2.7 ns within 0.1 ns | 2.669 ns | run 060 |
| Slice skew | at most 0.6 ns (aim 0.4) | 0.246 ns | run 060 |
| Slice static IR drop at virus power | 0.8% | 0.098% (1.17 mV) at 60.1 mW | run 060 |
| Slice DRC, LVS, routing, antennas, equivalence | clean | clean (DRC in 804 s) | run 060 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** on `levels` only (the slice's verdict) | run 060 |
| Setup, top, slow | 0 | +0.031 ns (run 058: -0.852 ns) | run 060 |
| Hold, top, slow and fast | 0 | +0.042 ns, +0.036 ns | run 060 |
| Top clock: slice pins, own registers, flat skew | 2.4 ns within 0.1 (pins within 0.05), 5.1 ns, 0.8 ns | 2.434 ns mean, 0.049 ns apart, 5.078 ns, 0.447 ns | run 060, `make clock-report` |
| Top static IR drop at virus power | 0.8% | 0.29% VDD (3.42 mV), 0.31% VSS (3.67 mV) at 277 mW | run 060 |
| Combined drop at the slices' pins, 1.25 times virus power | 2% a rail | 3.92 mV worst (0.33%), pass | run 060, `make ir-combined` |
| Top DRC, LVS, antennas, equivalence | clean | clean (DRC in 846 s) | run 060 |
| Flat timing, both levels' netlists and SPEF | setup and hold met | setup +0.031 ns, hold +0.036 ns | run 060, `make flat-timing` |
| Scan shift through every chain | all chains | slice 4, top 20, pass | run 060 |
| Placed instances | about 17,000 a slice, 80,000 in all | 28,216 a slice, 18,969 at the top, 131,833 in all | run 060, `make check-layout` |
| SRAMs | 18 | 18 | `make check-layout` |

The slice is 1453.44 x 869.40 um and the top 5920.32 x 1175.58 um, the
outlines of the RTL freeze. Both instance counts are above the estimates:
placement adds about 2,600 buffers a slice for the library's fanout limit of
8 and about 1,300 tie cells (`runs/001_head_depth.rst`), and `HEAD_DEPTH` 4
adds about 2,000 cells a slice.

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), integration notes (`doc/integration.rst`)
  and the IR drop record (`doc/ir_drop.rst`, maps before and after on one
  scale with the limit marked, worst spots and the grid changes).
- RTL of every unit at full size, frozen at `c404f23`; slice and top
  testbenches; reference model and fixed cases.
- Both levels built from a clean checkout to GDS with their ECOs, and every
  step of `make signoff` passing (run 060). The slice passes every layout,
  timing, electrical, clock, power, IR, DRC (804 s) and LVS check; the top
  every check but `levels`, which takes the slice's OPEN.
- The top's timing: the merge loop (slice queues, key comparison, the queues'
  clock gate enables) stands in a fence between the buffer SRAMs, now 760 um
  apart, at the north band's full height, where it spans about 0.9 mm; under
  the SRAMs the fence ran 1.7 mm along the die and the gate enables missed by
  0.852 ns (runs 058, 059). The ECO repairs loads, slews, setup and hold on
  its own extraction, round by round.
- The slice views' input slew: the views are taken at 0.3 ns on every data
  input, which they give as its limit, so the top's repeaters meet it and
  flat timing agrees with the top's own (run 059: flat -0.391 ns on
  `cycle_count` at 1.04 ns of slew, where the views read -0.05 ns).
- The top's clocks on extraction: slice clock pins at 2.434 ns and 0.049 ns
  apart, registers at 5.078 ns, flat skew 0.447 ns.
- The top's supply grid (0.29% and 0.31% at virus power), its DRC in
  minutes (rows cut into 200 um segments and fill from fill_8 down, since
  the latch-up and Act.c rules slowed with the square of a row's tie strip:
  4.5 hours in run 056), the buffer SRAMs placed clear of the TopMetal1
  straps at their edges, the slice clock branch matched by structure (wires
  at three times the minimum spacing, clock nets on Metal4 and Metal5), scan
  outputs behind port buffers, and an ECO that reports detours and moves no
  unchanged cell.
- Hand-off views (`make handoff`) with stand-alone SDCs; the combined drop
  of both levels (`make ir-combined`); the tester's rule on `scan_en`,
  asserted in the scan shift bench.
- The top's mutant survivors are caught (30 of 30 and 20 of 20).

Open:
- The slice's order miss under a drained backlog (121 cycles against 12),
  and with it the slice's coverage, mutants and gate simulation, which need
  every bench run to pass, and so both levels' sign-off. Three arbiter
  designs missed the bound at a head depth of 4.
- The ECO's slice-pin loop steps by about 0.08 ns an inverter pair: in run
  060 it widened the pins' spread from 0.047 to 0.055 ns and left it at
  0.049 ns against 0.05 (clock report). A finer step, or a check that a step
  narrows the spread, is still to come.
- The detailed router's stall in one tile (run 055a) was not seen again in
  runs 057 to 060 (base routes of four iterations in 15 minutes), so its
  tile is not known; the iteration bound stays.

Noticed and left as they are: the flow's message numbers FLW-0931, 0932 and
0942 are each used by two scripts; the slice's SRAMs have two supply
terminals a rail in the IR files.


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
- `make slice-place`, `make check-floorplan`, `make check-floorplan-bad`,
  the slice's scan shift check and its bad cases, and `make early-slice`,
- `make top-synth` and `make early-top`,
- `make xcheck`, `make xcheck-bad` and `make ir-combined-bad`.

`make signoff` rebuilds both levels to GDS, ECOs included, runs `signoff` on
each and then the project's own checks (four-state simulation, scan shift,
clock reports, flat timing, layout checks and the combined IR drop), and
fails where any of them fails. It takes about two and a quarter hours with
12 threads a flow step and runs outside CI. A stage keeps its results while the content of its inputs is unchanged
(`scripts/stage_refresh.sh`), whatever their dates. The top builds from its
own copy of the slice views (`build/cistus_flc/slice_views`), refreshed when
a top target starts.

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
