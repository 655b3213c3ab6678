make signoff from a clean checkout, release 1.0
===============================================

``make signoff`` on a fresh clone with an empty build folder, started at
06:59 on ``52e8dcf`` with 12 threads a flow step and 6 for sign-off. The
clone was moved twice by ``git pull`` before the files that changed were
read: to ``52a3190`` at 07:06, while the slice routed (``views.tcl``, read by
``make slice-views`` at 07:33), and to ``0151fb8`` at 07:29, before the top's
first stage (``flow/cistus_flc/floorplan.tcl``). No input of the slice's
build changed, so every result of this run comes from the inputs of
``0151fb8``. It ended at 09:11 (2 h 12 min)::

   14 passed, 0 failed

Both sign-off runs say SIGNOFF OPEN, the slice on its listed order miss and
the top only on ``levels``, which takes the slice's verdict.

Slice
-----

The slice's layout, parasitics and IR files are identical to run 058's.
SIGNOFF OPEN: 25 checks pass, and bench, coverage, mutants and gate
simulation stay open on the listed order miss (``test=drain_one``, 121
cycles against 12). DRC is clean in 804 s. The views now carry
``max_transition`` 0.3 ns on every data input, and the slow and typical
views are taken at that slew (cycle_count setup -1.348 ns, was -1.495 ns at
no slew).

Top
---

::

   PASS  slack        39 of 39 items passed, 52 s
   PASS  electrical   19 of 19 items passed, 52 s
   PASS  drc          3 of 3 items passed, 846 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cistus_slice: build/signoff/cistus_slice/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN cistus_flc (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

.. table:: Top, run 058 and run 060 (slow unless named)

   ===================================  ====================  ====================
   Figure                               Run 058               Run 060
   ===================================  ====================  ====================
   Setup                                -0.852 ns (43 ends)   +0.031 ns
   Hold, slow and fast                  +0.050 ns             +0.042, +0.036 ns
   Worst slew, load                     0.602 ns, 336 fF      0.260 ns (0.3 at a
                                        (limits 0.595, 300)   slice pin), 54 fF
   Slice clock pins, mean and spread    2.457, 0.020 ns       2.434, 0.049 ns
   Registers, flat mean and skew        5.099, 0.452 ns       5.099, 0.447 ns
   IR drop VDD, VSS at 277 mW           3.42, 3.18 mV         3.42, 3.67 mV
   Combined drop, worst                 3.86 mV               3.92 mV
   DRC                                  clean, 807 s          clean, 846 s
   Flat timing setup, hold              -0.852, +0.042 ns     +0.031, +0.036 ns
   Cells, top and all                   18,821, 131,685       18,969, 131,833
   ===================================  ====================  ====================

The top's ECO started from -0.44 ns of setup and -0.18 ns of hold on the base
database's extraction (cycle_count into the slices, where the new views ask
for 0.15 ns more, and the merge loop). Its first repair and reroute, then the
extraction rounds::

   [INFO FLW-0996] extracted round 0: worst setup slack -0.152 ns (TNS -0.261 ns) at slow, worst hold slack 0.042 ns
   [INFO FLW-0996] extracted round 1: worst setup slack 0.018 ns (TNS 0.000 ns) at slow, worst hold slack 0.042 ns
   [INFO FLW-0993] extracted round 3: slice clock pins 2.547, 2.528, 2.570, 2.579 ns late, mean 2.556 ns (goal 2.520), spread 0.052 ns
   [INFO FLW-0996] extracted round 3: worst setup slack 0.031 ns (TNS 0.000 ns) at slow, worst hold slack 0.042 ns

The slice-pin delays stepped the spread from 0.047 to 0.055 ns and back to
0.052 ns (late, with the 5% derate); the clock report reads 0.049 ns without
it, against 0.05.

Own checks
----------

Four-state simulation, scan shift through all 4 and 20 chains, both clock
reports, clock slew, flat timing in both modes at slow and fast, both
layout checks (131,833 cells, 18 SRAMs, channels 20.16 um) and the combined
IR drop pass.

Release
-------

``signoff run --release`` on the slice's build of this run says SIGNOFF FAIL
on bench, coverage, mutants and gate simulation (the order miss); 26 checks
pass. On the top's build it says SIGNOFF FAIL on ``levels`` alone, since the slice
is not signed off; 30 checks pass::

   FAIL  levels       0 of 1 items passed, 0 s
           fail cistus_slice: build/signoff/cistus_slice/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL cistus_flc (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
