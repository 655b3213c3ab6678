Clean make signoff of release 1.1
=================================

``make signoff`` of commit ``3e26ab1`` on a fresh clone with ``HOME``
unset (``NUM_CORES=12 TOP_CORES=12 SIGNOFF_CORES=6``), left alone from
start to end, 14:36 to 16:42. All 14 steps pass::

   14 passed, 0 failed
   SIGNOFF PASS cistus_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cistus_flc: 30 passed; not applicable: frozen, rebuilt, faults, record

An earlier start of this run, of ``76a91dc``, was stopped after a minute,
once build 062b showed the slice missing setup (``runs/062_fall_through.rst``).

Slice
-----

The slice's build equals build 062f of the project's build folder, stage by
stage: the ECO's extraction rounds read -0.039 and +0.031 ns in both. The
fall-through's paths, from the placed database (``3_place.odb``) and from
sign-off's slow report; port A's enables start at registers, so the merge's
pop reaches only the read address::

   head_key -> merge pop -> u_pair2 B_ADDR[5], placed, ideal clocks        +0.333 ns
   head_key[31] -> merge pop -> u_pair2 B_ADDR[2], sign-off                 +0.051 ns
   head_key[31] -> merge -> u_merge/rec_data[9], sign-off (worst path)      +0.031 ns
   u_pair0/nonempty[0] (a register) -> u_pair0 A_MEN, placed                +4.901 ns
   staging entry 0 -> g_channel[7].u_head/head_key[27], placed              +3.241 ns

.. table:: Sign-off figures, run 060 against run 063

   ===================================  ====================  ====================
   Figure                               Run 060               Run 063
   ===================================  ====================  ====================
   Slice verdict                        OPEN (order miss)     PASS
   Slice setup, hold slow, hold fast    +0.073, +0.252,       +0.031, +0.239,
                                        +0.050 ns             +0.047 ns
   Slice clock insertion, skew          2.669, 0.246 ns       2.692, 0.263 ns
   Slice power, IR drop                 60.1 mW, 1.17 mV      61.1 mW, 0.85 mV
   Slice cells, utilization             28,216, 56.3%         29,057, 57.2%
   Slice coverage, mutants              not measured          99.5%, 98.9%;
                                                              28/30, 19/20
   Top verdict                          OPEN (levels)         PASS
   Top setup, hold slow, hold fast      +0.031, +0.042,       +0.047, +0.077,
                                        +0.036 ns             +0.011 ns
   Slice clock pins, mean and spread    2.434, 0.049 ns       2.384, 0.010 ns
   Top registers, flat skew             5.078, 0.447 ns       5.165, 0.525 ns
   Top power, IR drop VDD and VSS       276.9 mW, 3.42 and    281.1 mW, 3.14 and
                                        3.67 mV               3.39 mV
   Combined drop, worst                 3.92 mV               3.56 mV
   Flat timing setup, hold              +0.031, +0.036 ns     +0.031, +0.020 ns
   Cells, top and all                   18,969, 131,833       18,818, 135,046
   DRC, slice and top                   804 s, 846 s          720 s, 770 s
   ===================================  ====================  ====================

Top
---

The top's ECO started from -0.408 ns of setup on the base's extraction
(the merge loop and ``cycle_count`` into the slices) and repaired it in
two extraction rounds::

   [INFO FLW-0996] extracted round 0: worst setup slack -0.408 ns (TNS -1.559 ns) at slow, worst hold slack 0.015 ns
   [INFO FLW-0996] extracted round 1: worst setup slack -0.129 ns (TNS -0.252 ns) at slow, worst hold slack 0.015 ns
   [INFO FLW-0996] extracted round 2: worst setup slack 0.050 ns (TNS 0.000 ns) at slow, worst hold slack 0.015 ns
   [INFO FLW-0993] extracted round 2: slice clock pins 2.498, 2.504, 2.508, 2.502 ns late, mean 2.503 ns (goal 2.520), spread 0.010 ns

The slice pins came within 0.010 ns with the first pin step, before the
reroute, so the resizing trim of the extraction rounds had nothing to do
here. Its effect was measured on run 060's routed top instead (0.052 to
0.014 ns in two swaps, ``b428d37``). The top's hold at fast, +0.011 ns, is
the thinnest margin of the run.

Own checks
----------

Four-state simulation, scan shift through all 4 and 20 chains, both clock
reports (slice pins 0.010 ns apart), clock slew, flat timing in both modes
at slow and fast, both layout checks (135,046 cells, 18 SRAMs) and the
combined IR drop (3.56 mV of 24) pass. ``make handoff`` and ``make
handoff-bad`` pass on this run's databases.

Release
-------

``signoff run --release`` on this build, with ``HOME`` set as ``make
signoff`` sets it (without it, magic's extraction for LVS stopped with
signal 11 in a first slice release run, which was then run again):

::

   SIGNOFF PASS cistus_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cistus_flc: 31 passed; not applicable: frozen, rebuilt, faults

Both ran with an empty ``signoff/pending``. The project's own row on the
slice's utilization was added afterwards; sign-off reads such rows as the
project's and judges nothing by them.

Not checked
-----------

The slice's utilization, 57.2% against 56%, is a target of the
specification that sign-off does not judge; it is listed in
``signoff/pending`` as a row of the project's own.
