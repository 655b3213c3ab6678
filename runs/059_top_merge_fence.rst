Top: merge fence between the buffer SRAMs
=========================================

A top build in the project's build folder (``make top-final TOP_CORES=12``)
at ``4011776``, on the slice views of run 058, then sign-off on its result
(3 threads, without ``--record``, run folder ``cistus_flc_059``) and the
flat timing check on that sign-off's SPEF.

Cause
-----

Run 058's setup misses (-0.852 ns at 43 clock gate enables) were the merge
loop's wires. The exclusive merge fence stood in the band under the buffer
SRAMs, 90 um high, and so ran 1.7 mm along the die in 15 strips (x 2,105.76
to 3,814.56 um). The loop from the queues' head entries through the key
comparison to the queues' clock gate enables crossed it: a head entry's
output drove 135 fF, the pop 162 fF. The gates' own clock arrived 0.53 ns
before their registers' and 0.5 ns apart between the splits of one gate,
which left a cone of 7.08 ns too little of the cycle.

Change
------

The SRAMs stand 760 um apart (``TOP_SRAM_GAP``), and the fence fills the gap
between them at the band's full height: 6 strips, x 2,624.16 to 3,296.16 um,
y 907.20 to 1,141.56 um, filled to 0.67. The ECO's extraction rounds now
also repair loads and slews (10% margin) and setup and hold on the
extraction (``flow/cistus_flc/eco.tcl``).

.. table:: Build 059 against run 058 (slow, setup)

   ===========================================  ===============  ==========
   Stage                                        Run 058          Build 059
   ===========================================  ===============  ==========
   Placement, worst gate enable (ideal clock)   -0.149 ns        +0.311 ns
   Global route, before repair                  -0.856 ns        -0.568 ns
   Flow's final report (estimated wires)        -0.551 ns        -0.128 ns
   Base database on sign-off's extraction       -0.99 ns         -0.33 ns
   ECO, first extraction round                  (not measured)   +0.019 ns
   Sign-off                                     -0.852 ns        +0.015 ns
   Sign-off hold                                +0.050 ns        +0.052 ns
   ===========================================  ===============  ==========

Sign-off said SIGNOFF FAIL on DRC and on the pending rows for slack and
electrical, which no longer had anything under them (removed in
``52e8dcf``), and OPEN on levels (the slice's own OPEN). Its ``record``
check also differs from run 058's recorded figures, as expected of a new
build. Power 276.9 mW; IR drop 0.28% VDD (3.34 mV), 0.46% VSS (5.48 mV, at
a packetizer clock buffer 11 um below the west SRAM's east end).

DRC: one Metal5 notch (M5.b), one clipped TopVia1 (TV1.a) and seven TopVia1
spacings (TV1.b), all at x 4,050 um on the east SRAM's east edge. A VSS
TopMetal1 strap (x 4,041.28 to 4,051.28) crossed the edge (4,043.15): the
SRAM grid's Metal5 stripes ran out to the strap's far side, and the rows'
via stacks, which start 6 um from the SRAM, took the strap's last 2 um.
``0151fb8`` moves each SRAM by less than a strap period until no strap
crosses either edge (here by +2.40 and -10.08 um).

Flat timing
-----------

``make flat-timing`` on the sign-off SPEF of this build: setup -0.391 ns
(TNS -1.283 ns) in func at slow, on ``cycle_count`` into ``u_slice0`` and
``u_slice3``; hold +0.137 ns at slow and +0.031 ns at fast; shift clean.
The top's repeaters from the pins between slices 1 and 2 delivered 1.04 ns
of slew at the slice pins, where the slice's input hold buffer
(``sg13g2_dlygate4sd3_1``) then took 0.99 ns. The slice's view gives single
setup and hold values taken at no input slew, so the top's own timing read
the same path at -0.05 ns. ``52a3190`` takes the slow and typical views at
0.3 ns of input slew and gives every data input that slew as its
``max_transition``, which the top's repair and sign-off then hold it to.

ECO extraction rounds
---------------------

The new rounds ran once the slice pins were within reach: round 0 repaired
two cells, rounds 1 to 3 changed nothing and rerouted nothing (each still
ran the detailed router, now skipped, ``FLW-0997``). The slice clock pins
read 2.556, 2.554, 2.531 and 2.533 ns late (mean 2.543 ns, 2.42 ns without
the derate, 0.025 ns apart). The same script on run 058's base stopped in
its first round's setup repair with ``GRT-0703`` (no segment connects to the
pin position), at the first move, a buffer removal; that repair now runs
without buffer removal.
