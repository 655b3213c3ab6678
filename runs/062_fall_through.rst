Slice: head-queue fall-through
==============================

Release 1.0 missed the interface's third order rule in the slice bench's
pair backlog cases (``test=drain_one``): a later key left up to 121 cycles
after an older record's run ended, against 12, in 32 of 40 cases. A burst of
the other pairs leaves one channel with a backlog, and while it drains at
one record per cycle its pair partner writes short runs from an empty FIFO.
Every partner record had to pass through port A, the SRAM and port B, and
port B was taken in every cycle by the draining channel's refills, so the
partner's head ran dry while its FIFO half grew, and newer keys of the
draining channel left ahead of the partner's waiting records.

Change
------

A staged record now falls through into its channel's head queue when, from
registers at the start of the cycle, its FIFO half holds no unread entry, no
read of the channel is in flight and the head queue's claims are below
``HEAD_DEPTH`` (``82d15b9``). It waits in staging while reads are in flight
with the FIFO half empty, and goes through port A when the FIFO half holds
records or the claims are full. The head queue takes one record per edge
through a 32-bit choice between the read register and staging. A
fall-through and a freeing read never meet in one cycle, so the free count
takes their OR (``3c00213``, asserted). ``HEAD_DEPTH`` stays 4, and the
merge, SRAMs, staging depth, arbiter rules and ports are unchanged.

Bench
-----

.. table:: Slice bench, frozen RTL against the fall-through

   ==========================================  ===================  ===================
   Figure                                      ``c404f23``          ``3c00213``
   ==========================================  ===================  ===================
   Pair backlog cases, worst overtake          121 cycles (32/40)   3 cycles (0/40)
   ``record_latency_cycles``                   7                    4
   Bench runs passing                          11 of 12             12 of 12
   Coverage, lines and branches                not measured         99.5%, 98.9%
   Mutants, all and control                    not measured         28 of 30, 19 of 20
   ==========================================  ===================  ===================

The new runs ``fall_through_inflight`` (review F1, 288 cases) and
``fall_through_epoch`` (F2, 480 cases) share one bench entry, and the two
burst runs share another, to stay within twelve. ``make slice-bench-bad``
shows each failing on a broken copy of the RTL::

   BENCH FAIL fall_through_inflight: channel 0 record 3c014001, expected bc010001 (written at edge 20)
   BENCH FAIL fall_through_epoch: channel 2 record a0000002, expected 80000197 (written at edge 1018)

The ``pair_turn`` checks of both benches had asserted the old arbiter's
sequence (one record of the draining channel between the partner's two).
With the fall-through the partner's records leave back to back, in key
order, so both checks were rebuilt around a pair whose two channels read
through the SRAM, with the exact key order expected. Each fails on an
arbiter that alternates while both FIFO halves hold records (the top's in
``make bench-top-bad``). ``make formal-turn`` proves by k-induction on the
RTL that the read turn and the empty-head rule now decide no read, and that
a channel with records in its FIFO half keeps at least ``HEAD_DEPTH`` - 1
claims. Mutant survivors: slice 21 and 23 change only the turn register,
which the proof shows is never consulted, and 97 (``run_reserved`` stuck at
1) cannot change an output, since a reserving run always finds its place;
top 19 and 104 change only the turn (a proof on each mutant passes), and 28
withholds a catch-up read, which could only show at a channel's last FIFO
place and has no test.

The virus run's power window now opens at burst cycle 11, once the epoch
records have left and the head queues hold four data records, since the
first records no longer write an SRAM. ``make virus-window`` shows all four
SRAMs written at each of the 248 edges from 131 to 1,942 ns.

Timing of the new paths
-----------------------

At placement (``3_place.odb`` of ``82d15b9``, slow, ideal clocks, estimated
wires), port A's enables start at registers, so the merge's pop does not
reach them::

   u_pair0/nonempty[0]$_DFF_PN0_/Q -> u_pair0/u_sram/u_macro/A_MEN   slack 4.901 ns
   g_channel[0].u_head/head_key[14]$_DFF_P_/Q -> (merge, pop) -> u_pair2/u_sram/u_macro/B_ADDR[5]   slack 0.333 ns
   u_pair3/g_channel[1].g_entry[0].held_record[29]$_DFF_P_/Q -> g_channel[7].u_head/head_key[27]   slack 3.241 ns

Builds in the project's build folder
------------------------------------

.. table:: Slice builds of the fall-through (sign-off, slow setup and fast hold)

   =======  ==============  =========================  ========  ===========  ========
   Build    Commit          Change                     Setup     Hold (fast)  Utiliz.
   =======  ==============  =========================  ========  ===========  ========
   062      ``82d15b9``     fall-through               +0.048    +0.033       57.3%
   062b     ``3c00213``     free count OR              -0.145    +0.033       57.2%
   062d     ``34e9fba``     ECO extraction rounds      -0.039    (as 062b)    57.2%
   062f     ``3e26ab1``     ECO setup uncertainty      +0.031    +0.047       57.2%
   =======  ==============  =========================  ========  ===========  ========

Build 062b missed setup at u_pair2's read address, behind a hold delay cell
(``sg13g2_dlygate4sd3_1``, 0.71 ns) that the flow's hold repair had put at
the pin, where sign-off read +0.39 ns of hold. The ECO had read that path
0.2 ns and more above zero. Two causes: the ECO repaired on the base's
extraction with estimates, before a reroute of about 300 nets, and the flow
SDC's extra hold uncertainty on the SRAM clock pins (0.2 ns, applied once
the tree is built) replaces the clock's own uncertainty there, setup
included, so every post-CTS repair read the SRAM inputs 0.22 ns better than
sign-off (+0.181 against -0.039 ns in build 062d). The ECO now repairs setup
on its own extraction after the reroute (``34e9fba``), puts the setup
uncertainty back at the SRAM clock pins, and lets a read address's hold
delay cell give way to a smaller one where setup is short and sign-off's
hold keeps 0.1 ns. Its rounds read -0.039 and then +0.031 ns, and
sign-off of build 062f passed every check but ``record`` (figures of a new
build), DRC in 1,114 s with three threads. Run 063, a clean ``make
signoff`` of ``3e26ab1``, built the same slice.

Utilization
-----------

The project's layout check reads 57.2% (492,180 um2 of cells in 860,947
um2) against the specification's 56% target and the 56.3% of run 060, above
the 57.0% that this change was allowed. Synthesis gives each FIFO pair
about 1,700 um2 more (22,540 to 24,226 um2). The two 32-bit head-queue
inputs of a pair are mapped as AND-OR gates and inverters rather than
``sg13g2_mux2_1`` cells for most bits, about 1,300 um2 a pair, and the
fall-through and wait conditions add the rest. After placement and repair
the four pairs hold 6,250 um2 more logic and 1,390 um2 more repair buffers,
and the clock tree 1,930 um2 more. Two changes to the new logic gave nothing
back in synthesis: the free count's OR (``3c00213``, +76 um2 a pair) and
keeping the fall-through select as a cut for the mapper (+270 um2 a pair,
not kept). The choice itself is the cause, and it cannot be narrower than
a record, so the area is not recovered and the miss is listed.
