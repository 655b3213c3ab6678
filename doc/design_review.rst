Design review
=============

The architecture was reviewed before design work by working concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Budgets were recomputed, and only faults that could be
shown with a failing case were kept. The architecture was then corrected as
listed. A second pass over the corrected architecture, aimed at special cases,
gave findings S1 to S4, which are settled in the specification and in the
interface. B1 came from the slice testbench after release 1.0, and the
head-queue fall-through that fixes it was reviewed in the same way, giving
F1 to F4.

A finding is high when it loses or corrupts records or would let sign-off pass
on a wrong basis, medium when it breaks a rule in a narrower case, and low
when it needed only a clear statement. Bench runs are named as the testbenches
name them.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The two channels of a pair fail in phase on alternate cycles from reset,
       and the 16-bit start cycle wraps inside the 256 cycles. Port A is busy in
       every cycle, so the two reset epoch records never leave staging. At the
       wrap five records need the four places of two-entry staging queues while
       the FIFO still has room, so one is lost, and the owed epoch record then
       costs dozens more.
     - high
     - Three staging places a channel, which the 256-cycle burst never fills
       at any wrap. Port A busy for longer can still fill a staging queue
       with room left in the FIFO (specification, FIFO pair).
     - slice bench ``test=burst_in_phase`` and ``test=burst_opposite``, with
       the wrap early, in the middle and late in the burst, and top bench
       ``test=virus``
   * - R2
     - A channel in overflow drops the epoch record of a run starting at
       0x42_0003, a place frees one cycle later and the run's data record is
       stored. It is keyed with the old epoch, so it sorts and decodes 65,536
       cycles early with good parity. Under lasting overload the freed places
       go to owed epoch records and almost no data record gets through.
     - high
     - An epoch record is admitted only with room for it and its run's data
       record, and that place is reserved. Otherwise the whole run is dropped
       and counted.
     - slice bench ``test=overflow_epoch``, and top bench ``test=overflow``, which
       reads DROP_COUNT back
   * - R3
     - With 32 channels alternating, 16 records a cycle arrive and one leaves,
       so the FIFOs are full after about 280 cycles. Over a 4,000-cycle run the
       slice SRAMs are written in about 13% of cycles (9 mW instead of 73 mW),
       and IR drop would be signed off far below the virus power. The slice
       testbench had no virus run, although each slice counts at the top with
       its own run's power.
     - high
     - The virus run is the 256-cycle alternating burst from empty FIFOs, pairs
       in opposite phase and the stream always ready. Its power window is that
       burst, marked by printed figures, at both levels. Throughput is measured
       over the drain of the same burst.
     - slice bench ``test=virus``, top bench ``test=virus``, and signoff's power
       report per instance, which must show every SRAM at its
       write-every-cycle power in the window
   * - R4
     - ``stream_ready`` is high at edges 0 to 5 and low at edge 6. An output
       stage that sees only a registered ready overwrites beat 6, repeats it,
       or drops valid every other cycle (500 records per 1,000 cycles).
     - medium
     - The output register loads on the raw ``stream_ready``. A registered
       copy throttles the buffer reads, and a skid buffer holds the beats in
       flight.
     - top bench ``test=stream_ready``
   * - R5
     - ``presetn`` falls while the acknowledge is high. The stale acknowledge
       completes the first transfer after reset without it reaching the
       register file. In the other direction a request caught in the
       synchronizer as ``presetn`` falls executes with reset address and data
       (a write of 0 to CONTROL), and a ``clk`` side whose request
       synchronizer resets low executes a stale request.
     - medium
     - Each side clears its half of the handshake while the other is in reset.
       The request rises only with the acknowledge low and the ``clk`` domain
       out of reset, and the ``clk`` side arms only after it has seen the
       request low through a refilled synchronizer. Address, data and
       direction are not reset by ``presetn``. Each reset lasts at least four
       ``pclk`` periods, which covers the other domain's synchronizer.
     - top bench ``test=reset_clk``, ``test=reset_apb`` and
       ``test=reset_both``, each at minimum length in every cycle of a read and
       a write, then an access in the first cycle after the reset ends
   * - R6
     - One channel with a full FIFO drains alone. The read arbiter sees a
       freed head place only in the cycle after the pop, so each place makes
       one trip in four cycles and the channel delivers three records in four
       cycles at a depth of 3.
     - medium
     - The arbiter counts a pop in the same cycle and serves the popped
       channel first, so the loop closes in three edges. ``HEAD_DEPTH`` is 4,
       which leaves one entry for a read that the partner's empty head queue
       takes first (record 049).
     - slice bench ``test=drain_one`` and top bench ``test=drain``
   * - R7
     - Means inside a 5% tolerance each, a slice at its 0.6 ns skew limit and
       the top's registers at the low end pass every per-level rule and still
       give 0.84 ns of flat skew.
     - medium
     - Each mean within 0.1 ns of its target, the four slice clock pins
       within 0.05 ns of each other, the slice tree aimed at 0.4 ns, and the
       flat 0.8 ns checked on its own.
     - project's insertion and skew script ``scripts/clock_report``
       (planned), at slow, per slice and flat
   * - R8
     - After 2^40 cycles (2.2 hours at 137 MHz) a channel whose head holds key
       0xFFFFFF_FFF0 never wins against keys past the wrap while other
       channels keep failing, and its FIFO overflows.
     - medium
     - Keys are compared as serial numbers.
     - slice bench ``test=wrap40``
   * - R9
     - A channel fails in the last valid cycle of a test and ``cycle_valid``
       stays low. Its record is never written, and the first failing cycle of
       the next test extends the old run.
     - medium
     - A flush closes every open run. A run ends at the valid cycle that
       closes it, and latency counts from there.
     - slice bench ``test=flush_end`` and ``test=latency``, with invalid
       cycles inside and after runs
   * - L1
     - A flush closes the open packet while the records of the runs that it
       closes are still on their way, so they land in the next packet.
     - low
     - The flush completes only after those records have arrived. S2 gives
       the rule.
     - top bench ``test=flush_packet``
   * - L2
     - PACKET_LENGTH is lowered below the number of records already in the
       open packet, and an equality compare never closes it.
     - low
     - The length is compared as at least, so the packet closes at once.
     - top bench ``test=registers``
   * - L3
     - An epoch record sorts at the first cycle of its epoch and leaves ahead
       of older data records of other channels.
     - low
     - Kept. The ordering guarantee is stated in those terms.
     - slice bench ``test=traffic,seed=1`` and top bench
       ``test=traffic,seed=1``
   * - L4
     - Signoff's ``utilisation_pct`` counts the SRAMs and reads about 74% for
       the planned slice, which looks like a miss of the 56% target.
     - low
     - Utilization is measured as standard-cell area over the core outside the
       SRAMs by the project's own script.
     - ``scripts/check_floorplan``
   * - S1
     - Three channels hold keys about a third of the key space apart, after a
       flipped epoch bit or a jump in ``cycle_count``. Each key comes before
       the next in the serial order, so no input comes before or equals all
       others, and the merge stops for good with records waiting.
     - high
     - When no input wins, both merges take the lowest valid input.
     - slice bench ``test=merge_no_winner``, and top bench
       ``test=traffic,seed=1``, whose last part offers keys a quarter of the
       key space apart on four slices, or on the four pairs of one slice, in
       one cycle and checks the order that the fallback gives
   * - S2
     - FLUSH closes the open runs in the encoders and reaches the packetizer
       in the same cycle. Closing the packet then leaves the flushed records,
       seven or more cycles behind, in a new packet that closes only by
       length or idle time, and never with IDLE_TIME at 0.
     - medium
     - The packetizer holds the flush pending and closes the packet only
       after 32 consecutive cycles without a record in which it could have
       taken one.
     - top bench ``test=flush_packet``
   * - S3
     - The ``clk`` side executes a read and raises the acknowledge, and
       ``rst_n`` asserts before the ``pclk`` side has seen it. The ``pclk``
       side still completes the read with ``apb_slverr`` low, but ``rst_n``
       has cleared the read data register, so the read returns 0 as good
       data.
     - medium
     - The read data register in the ``clk`` domain is not reset by ``rst_n``
       and is loaded only for an accepted request.
     - top bench ``test=reset_clk``
   * - S4
     - A flush comes in a failing cycle of an open run. Closing the run before
       the cycle makes that cycle start a new run, which can need an epoch
       record in the same cycle as the closed run's data record, so one
       encoder writes two records at once. A run that starts in the flush
       cycle has the same conflict.
     - medium
     - A failing flush cycle extends the open run before closing it. A channel
       whose run starts in the flush cycle keeps the flush pending and applies
       it one cycle later.
     - slice bench ``test=flush_end``
   * - B1
     - A slice bench case, not a review: a burst of the other pairs leaves
       one channel with a backlog, and while it drains it and its pair
       partner keep writing short runs. The pair is popped every cycle, so
       its head entries and reads in flight stay at ``HEAD_DEPTH``, and the
       read port keeps refilling the draining channel. The partner's older
       records wait in the FIFO while newer keys of the draining channel
       leave, up to 121 cycles after the older run ended (the third order
       rule allows 12).
     - medium
     - A staged record whose FIFO half is empty falls through into its head
       queue and needs no read (specification, FIFO pair). Three arbiter
       designs that ordered the reads by key had missed the bound first,
       since the next key of a FIFO is known only once it is read. Worst
       overtake now 3 cycles over the 40 cases (run 062).
     - slice bench ``test=drain_one`` (the pair backlog order cases,
       unchanged)
   * - F1
     - A fall-through and a returning read write one head queue at one
       edge. Channel 2 alone has four head entries and records in the SRAM
       when ``rec_ready`` rises. Three pops are refilled by reads, and the
       record staged after the fourth pop finds the FIFO half empty with two
       reads in flight. Falling through would meet a read at the queue's
       single input, and writing it to the SRAM would leave it with no read
       to fetch it.
     - high
     - A record falls through only with no unread entry in its FIFO half and
       no read of its channel in flight, and waits in staging otherwise. It
       goes to port A only when its FIFO half holds entries or its claims
       are full.
     - slice bench ``test=fall_through_inflight``
   * - F2
     - A fall-through record takes a stale epoch. An epoch record is written
       to the SRAM with the head full and read back at a pop, and the run's
       data record falls through ahead of it, taking the previous epoch and
       leaving with a key ahead of every record of that epoch.
     - high
     - Covered by the fix of F1, since the head queue fills in order through
       one input, and each entry takes its epoch from the entry ahead.
     - slice bench ``test=fall_through_epoch``
   * - F3
     - A same-cycle pop counted as room for a fall-through would decide
       between a fall-through and an SRAM write, so the merge's late pop
       would reach ``A_MEN`` and ``A_WEN`` through port A's round robin and
       miss their setup by about 0.85 ns at slow.
     - high
     - The fall-through decision uses registered state only. A record that
       meets full claims in the cycle of a pop is written through port A and
       read back later.
     - slice placement and sign-off setup at slow, with the pop-to-SRAM
       paths read from the reports (runs 062 and 063: port A's enables start
       at registers, the pop reaches only the read address, +0.051 ns at
       sign-off)
   * - F4
     - The 32-bit input choice of eight head queues adds about 4,600 um2 of
       cells, about 0.6 points of utilization at the frozen outline.
     - medium
     - The choice is 32 bits wide, since the epoch comes from the entry
       ahead. The utilization is measured at placement and stated against
       the 56% target, and the outline stays.
     - slice placement and the project's layout check (run 063: 57.2%,
       above the 57.0% allowed; run 065: 53.2%, after the clock tree and the
       tie cells gave back 35,000 um2 in run 064)
