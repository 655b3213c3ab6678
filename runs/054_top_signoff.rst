Top to GDS with the depth-4 slices, its ECO and sign-off
========================================================

Run 050 built the top from the frozen RTL on the slice views of run 049
(die 5,920.32 x 1,175.58 um). With every clock gate split to 16 registers
the tree met setup after repair (+0.008 ns) and at global route (+0.002 ns),
and hold with 0.05 ns, on estimated wires. Detailed routing ended clean.
The slice views were rewritten by run 051 while the top routed, and ORFS
then began the top again from synthesis by file dates. The routed stages
were kept by touching them, so the top is placed and routed against the
views of run 049 and finished, ECO'd and signed off against those of run
051, which add four buffers inside the slice and leave its abstract as it
was.

The ECO (``flow/cistus_flc/eco.tcl``) read sign-off's parasitics of that
database (setup -2.44 ns, hold -0.26 ns) and:

- added two delay cells at the head of the slice branch (slice pins from a
  mean of 1.94 ns to 2.51 ns), two at the register trunk (4.93 to 5.40 ns)
  and delay ahead of 37 of 209 register groups,
- buffered 14 buffer-SRAM read-out pins loaded up to 104.6 fF,
- resized 40 cells for setup and added 59 hold buffers,
- rerouted 1,023 nets. Detailed routing reached no violation in its eighth
  iteration, antenna repair then found 24 nets, and the second routing pass
  stalled for 12 minutes in one tile before it finished.

Sign-off (``signoff run signoff/cistus_flc.toml``, run 054) no longer shows
the loops and fighting drivers that the base database had on scan_out[0] to
[15] (the chain nets carried the ports' names; the database was fixed by
``cistus::rename_port_shadows``, and the flow renames them from now on).

.. table:: Top, sign-off figures

   ==============================  ===============  ===============
   Figure                          Run 036          Run 054
   ==============================  ===============  ===============
   Setup WNS slow (ns)             -7.80            -1.29 (11 endpoints)
   Hold WNS, slow and fast (ns)    -0.26, -0.07     met
   Port skew at slow               0.5001 ns        met
   Clock-pin slew at typ           300 ps           205 ps (2 pins)
   Gate simulation                 stopped          pass
   Power (virus window)            not reached      278 mW
   IR drop VDD, VSS                not reached      7.24%, 5.55%
   Antenna                         pass             1 net (ratio 350.9)
   LVS                             not reached      pass
   DRC                             not reached      still running
   ==============================  ===============  ===============

Power in the virus window is 38.3 mW in the top's own cells and buffer SRAMs
plus the slices' 59.9 mW each from their own runs, 278 mW in all.

The top's own clock report on sign-off's parasitics (``make clock-report
LEVEL=cistus_flc``) is clean: registers 5.167 ns mean (4.934 to 5.413 ns),
slice pins 2.488 ns mean within 0.041 ns, flat skew 0.493 ns, buffer SRAMs
0.536 ns early. ``make check-layout`` is clean (131,860 cells in all, 18
SRAMs, channels of 20.16 um, TopMetal2 lines 6.0 um apart), and the scan
shift check passes through all 20 chains.

Flat timing (``make flat-timing``, both levels' sign-off netlists and SPEF)
misses setup by 2.44 ns in func at slow on the reset recovery path from
``u_clk_reset_sync`` through the slices' ``rst_n`` to their registers, which
each level meets against its own budget. Hold (+0.002 ns at fast) and shift
mode pass. IR drop is far over the limit because the supply enters only at
the die's north and south edges on horizontal TopMetal2, so the slices'
current runs vertically on TopMetal1. The map is
``doc/images/cistus_flc_ir_before.png``.

DRC, the run's longest check, was still running an hour after the start when
this record was written, so the run has no verdict line yet.
