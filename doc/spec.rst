Specification
=============

cistus-FLC is the fail-log compaction and streaming unit of the tester ASIC.
It takes a fail and a mask bit from each of the 32 channel formatters in every
test cycle, turns every run of failing cycles into one 32-bit record and
streams the records to the host link block in start-cycle order, one record
per cycle. It is built in IHP SG13G2 for a 137 MHz main clock (7.299 ns).

The design has two levels. The slice partition ``cistus_slice`` serves eight
channels and is hardened once and placed four times. The top level
``cistus_flc`` merges the four slices, packs the records into packets, buffers
them and drives the stream. Ports, record and beat formats, registers, resets,
the ordering guarantee and the outcome of simultaneous requests are given in
`interface`_, and this page does not repeat them.

Data flow
---------

A record is born in its channel's run encoder and then moves through the
channel's write staging queue and, when records of its channel are waiting
ahead of it, the channel's half of an SRAM FIFO, into the channel's head
queue. It wins the slice merge, waits in the top's queue for its
slice, wins the top merge, is checked and counted by the packetizer, sits in
the packet buffer and leaves on the stream as one 64-bit beat.

Take channel 5 failing at cycle count 0x00_0001_2344 and 0x00_0001_2345 and
passing at 0x00_0001_2346. Its run starts at 0x12344 in epoch 0x000001, and if
the channel has not sent that epoch since reset, the encoder first writes the
epoch record 0x0000_0001 in the cycle that starts the run. The passing cycle
ends the run, and the encoder writes the data record 0x2468_8002 (fail run,
start 0x2344, length 2, parity 0). Both records carry the sort key of their
epoch, 0x00_0001_0000 for the epoch record and 0x00_0001_2344 for the data
record.

The table gives the path of a data record with nothing competing. Edges are
rising edges of ``clk``, counted from the edge at which the slice input
registers capture the cycle that ends the run.

.. table:: Record pipeline

   ====  ===========================================================  ================
   Edge  Step                                                         Unit
   ====  ===========================================================  ================
   0     input registers capture fail, mask, valid and count          ``slice_input``
   1     encoder closes the run, record enters write staging          ``run_encoder``
   2     record falls through into the head queue with its 40-bit     ``fifo_pair``,
         key, since the channel's FIFO half is empty                  ``head_queue``
   3     slice merge selects it and pops it into the output register  ``slice_merge``
   ====  ===========================================================  ================

The record is offered on ``rec_valid`` after edge 3 and leaves the slice at
edge 4 with ``rec_ready`` high, four cycles after its run ended. When records
of its channel wait in the FIFO half, or the head queue is full, the record
takes the SRAM instead. Port A writes it at edge 2, port B samples its read
address at edge 3 at the earliest, the read register at the SRAM pins takes
the data at edge 4 and the head queue at edge 5. At the top the record passes the slice queue and the top merge, is
registered in the packetizer's write-behind register and then written into the
packet buffer, from which the stream output reads it cut-through.

Slice units
-----------

Input registers
~~~~~~~~~~~~~~~

``slice_input`` registers ``cmp_fail``, ``cmp_mask``, ``cycle_valid`` and
``cycle_count`` at the pins of the south gap on every edge. Nothing else
touches the inputs before these registers, because the 40-bit count arrives
late after its repeaters in the top's south strip (see `Timing`_).

Run encoder
~~~~~~~~~~~

Each channel has its own encoder. In a valid cycle the encoder classifies the
channel as passing, failing or failing masked, and tracks the open run with
its start count, its length and whether any of its cycles was an unmasked
fail. The run closes on the first valid passing cycle, when its length reaches
8191, or on a flush. Invalid cycles are ignored, so a run can stretch across
gaps in ``cycle_valid``.

The encoder remembers the epoch (count bits 39:16) of the last epoch record
that it stored, and a flag that says whether it owes one. The flag is set by
reset and by any lost record. In the cycle in which a run starts, the encoder
writes an epoch record if it owes one or if the run's epoch differs from the
remembered one. The data record is written when the run closes. A run closed
by a passing cycle or by the length limit cannot be followed by a new run in
the same cycle, so an encoder writes at most one record per cycle. The only
case that could need two is a flush, and the flush rule below avoids it.

Admission protects the epoch that a data record depends on. A run that needs
an epoch record is admitted only when staging and FIFO together have two free
places. The epoch record takes one and the other is reserved for the run's
data record, so the data record always finds its place unless its staging
queue is full (see `FIFO pair`_). With fewer than two places the whole run is
dropped. The epoch record is not written, the data record is discarded when
the run closes, and both losses pulse the channel's ``ovf_event`` bit and set
the owed flag. A run without an epoch record that finds no place at its close
loses only its data record, again with the flag set. A data record is
therefore never stored behind a missing epoch record.

A flush is applied per channel. When a run is open and did not start in the
flush cycle, the cycle is processed first (a failing cycle extends the run)
and the run is then closed, so the last cycle of a test is never split off
into a run of its own. When a run starts in the flush cycle, the channel keeps
the flush pending and applies it one cycle later. Closing the run in its start
cycle could need an epoch record and a data record in one cycle, which
staging cannot take.

Parity injection arms a channel, and the next record that the channel stores
has its parity bit inverted. The encoder computes parity as it builds the word
and nothing downstream changes the word.

FIFO pair
~~~~~~~~~

Two channels share one ``cistus_sram_2p`` (a RM_IHPSG13_2P_256x32_c2_bm_bist).
The lower channel owns addresses 0 to 127 and the upper channel 128 to 255.
Port A only writes and port B only reads. Each channel has a write pointer, a
read pointer and an occupancy count for its half.

Every channel has a three-entry write staging queue in front of port A. When
both channels of a pair have a record staged, port A serves them round robin
and the other keeps its record. Staging absorbs the epoch records that a pair
failing in phase cannot write, because such a pair offers port A one data
record per cycle on average and the extra epoch records stay queued until the
burst ends. In the 256-cycle burst three places are enough (see
`Capacity`_), and staging is never full while its FIFO has room. A pair that
keeps port A busy in every cycle across more than one wrap of the 16-bit start
cycle collects one more epoch record a channel at each wrap, and a staging
queue can then fill with room left in the FIFO. A count that enters a new
epoch at every run or every second run fills it within a few runs.

Admission counts free places over staging and FIFO together and reserves no
staging place. The epoch record of an admitted run therefore takes the
staging place that port A frees, and its data record can then find staging
full and is lost. The loss leaves the channel owing an epoch record, so its
next run needs one again. While port A stays busy, the channel loses a record
at nearly every run, often its data record, and it can deliver epoch records
with no data record between them. A data record is still never delivered
behind a missing epoch record, and the 256-cycle burst stays lossless.

A staged record skips the SRAM when nothing of its channel is ahead of it.
It falls through into the head queue when, judged from registers at the start
of the cycle, the channel's FIFO half holds no unread entry, no read of the
channel is in flight (in the SRAM or the read register) and the head queue's
claims, its entries plus reads in flight, are fewer than ``HEAD_DEPTH``. A
pop in the same cycle does not count as room here. Counting it would bring
the merge's late decision onto port A's enables and round robin, whose setup
at the SRAM pins the cycle cannot afford (see `Timing`_). A record whose
FIFO half holds entries, or whose claims are full, is written through port
A. A record that finds its FIFO half empty with reads still in flight waits
in staging until they have reached the head queue, at most three cycles, and
then falls through. The head queue therefore takes its records in order
through one input. A fall-through frees its free place as it leaves staging.

The read arbiter gives port B to one channel per cycle. A channel may read
when it has an unread entry in its FIFO half and when its claims, less a pop
in the same cycle, are fewer than ``HEAD_DEPTH``. The arbiter registers its request, so
the SRAM samples the read address one edge after the arbiter decides and
never reads the address that port A writes at the same edge. Between the two
channels the arbiter first serves a channel whose head queue is empty with
no read in flight, so that the merge sees its oldest key, then the channel
that the merge pops in the same cycle, and otherwise the two in turn.

The merge's pop is known only late in the cycle. The arbiter therefore
prepares its next state for every outcome, and the pop only selects one of
them and steers the read address multiplexer in front of the SRAM. Counting
the same-cycle pop keeps the refill loop at three edges (see `Capacity`_).

The read data is captured in a register placed at the SRAM's pin edge. The
SRAM's clock-to-output leaves little more than a wire for the rest of the
cycle (see `Timing`_).

Head queue
~~~~~~~~~~

Each channel holds its oldest ``HEAD_DEPTH`` records in registers. The queue
takes one record per edge, either from the pair's read register or a
fall-through from write staging, so its input is a 32-bit choice between the
two. An entry holds the record and the 24-bit epoch that applies to it. The
epoch comes from the entry ahead, or, in an empty queue, from the last epoch
record written into the queue. An epoch record
carries its own epoch in bits 23:0. The key of the oldest entry is formed from
its registers, ``{epoch, start[15:0]}`` for a data record and
``{epoch, 16'h0}`` for an epoch record, so the merge compares keys without
first decoding a record.

Slice merge
~~~~~~~~~~~

The merge compares the keys of the eight oldest head entries pairwise in one
cycle (28 comparators) and pops the winner into the slice output register,
which presents it on ``rec_valid``, ``rec_data``, ``rec_channel`` and
``rec_epoch``. It pops only when the output register is empty or being
emptied, so ``rec_ready`` gates the pop and not the compare.

Keys are compared as serial numbers. Key a comes before key b when
(b - a) mod 2^40 is below 2^39, so the order survives the wrap of the 40-bit
count after 2.2 hours at 137 MHz. A channel wins when its key comes before or
equals every other valid key, and ties go to the lower channel. The serial
order is not transitive when the valid keys span half the key space or more.
Three keys a third of the space apart each come before the next, so no input
wins. That can happen only after a corrupted epoch or a jump in
``cycle_count``, and the merge then takes the lowest valid channel. Without
this fallback the merge would stop for good. A merge therefore pops a record
in every cycle in which it holds one and its output can move.

Selection and pop fit in one cycle, which fixes the slice's critical loop at
about 4.5 ns at slow (an estimate until the first timed netlist).

Top units
---------

Slice queues and top merge
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice feeds a three-entry queue at the top. The queue drives
``rec_ready`` from a register that is computed as if no record left the queue
in that cycle, so the pop of the top merge never reaches ``rec_ready`` or the
slice. The third entry holds the record that the slice may send in the cycle
in which that register still reads ready, which keeps the rate at one record
per cycle. With two entries the pop would reach ``rec_ready``, and that path
runs from the merge at the centre of the north band to queues next to their
slices, up to 2 mm away.

The top merge is the same circuit as the slice merge over four inputs (six
comparators), with ties to the lower slice and the same fallback to the
lowest valid slice. Each queue forms the key from ``rec_epoch`` and the record
when the record enters, so the merge compares register outputs and the top
needs no epoch state of its own. The channel
number at the top is 8s plus ``rec_channel``.

Packetizer
~~~~~~~~~~

The packetizer takes one record per cycle from the top merge and forms the
64-bit beat. The low word is the record unchanged, and the high word holds the
packet header fields, so headers take no stream cycles. It checks parity (a
word with an even number of ones has an error), sets the beat's error bit and
counts the error, and increments the record count of the record's channel.

The newest beat waits in a write-behind register until the packetizer knows
whether it ends its packet. It is then written into the packet buffer with its
end-of-packet bit already set. A packet closes when it reaches PACKET_LENGTH
records (compared as at least, so lowering the length closes an open packet at
once), after IDLE_TIME cycles without a record, or on a flush.

A flush cannot close the packet at once, because the records of the runs that
it closes are still on their way from the encoders, and the packetizer cannot
tell which records those are. It keeps the flush pending until no record has
arrived for the number of consecutive cycles given in `interface`_, counting
only cycles in which it could have accepted one. That wait is longer than the
latency from an encoder to the packetizer without contention, and a stalled
stream does not shorten it.

Packet buffer and stream output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet buffer is two ``cistus_sram_2p`` side by side, the low and the high
word of each beat, used as one 256-beat FIFO. Port A writes and port B reads.
When the buffer is full the packetizer stops taking records and backpressure
reaches the slice FIFOs.

The stream output register loads on the raw ``stream_ready``, which arrives
3.43 ns before the edge (see `Timing`_). A registered copy of ``stream_ready``
throttles the buffer's reads, and a skid buffer holds the beats that were read
before the registered copy fell. Without the raw ready in the output register,
a beat would be lost, repeated or the rate halved whenever ready falls for a
single cycle. With ready held high a beat moves on every edge.

APB slave, handshake and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_slave`` runs on ``pclk``. It registers the address, write data and
direction of a transfer and raises a request, and ``handshake_target`` on
``clk`` executes it in ``register_file``. The handshake is four-phase and each
control bit crosses through a two-flop ``cistus_sync``.

#. The ``pclk`` side raises the request only while its synchronized
   acknowledge is low and the ``clk`` domain is out of reset.
#. The ``clk`` side sees the request, executes the access in one edge (a read
   loads the read data register) and raises the acknowledge.
#. The ``pclk`` side sees the acknowledge, completes the transfer with
   ``apb_ready`` and the held read data, and lowers the request.
#. The ``clk`` side sees the request low and lowers the acknowledge.

Address, write data, direction and read data are held stable while the
handshake is open, so they cross without synchronizers. Each such path is
bounded by a maximum delay below one ``clk`` period in the constraints,
because the synchronized request is used two ``clk`` edges after it was
launched with the data.

Each side clears its half of the handshake while the other domain is in reset,
and each domain tells the other that it is in reset through a two-flop
synchronizer. After its reset, the ``clk`` side accepts a request only once it
has seen the request low through its refilled synchronizer, so a request left
high from before the reset is never executed. The address, write data and
direction registers are not reset by ``presetn``, and the read data register
in the ``clk`` domain is not reset by ``rst_n`` and is loaded only for an
accepted request. A read that the ``clk`` side executed just before ``rst_n``
can still complete without error, and it then returns the value read and not
a cleared one. While the ``clk`` domain is in reset, the ``pclk`` side
completes transfers at once with ``apb_slverr``. After ``presetn`` the
``pclk`` side holds a transfer in wait states until its synchronizers have
refilled, which is the fifth ``pclk`` edge after ``presetn`` rises.

The register file implements the register map of `interface`_. FLUSH
becomes a one-cycle ``cfg_flush`` to every slice and a flush request to the
packetizer, and PARITY_INJECT becomes one-cycle ``cfg_parity_inject`` pulses.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``reset_sync`` asserts its output as soon as the reset port falls and
releases it on the second edge of its clock after the port rises. There is
one for ``rst_n`` and one for ``presetn``. In ``test_mode`` a multiplexer
passes the port straight through, so the tester controls reset during scan.
The slices receive the synchronized ``clk`` reset and have no synchronizer of
their own.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ========  =========================  =========================================
   Clock     Period                     Registers
   ========  =========================  =========================================
   ``clk``   7.299 ns, 40 ns in shift   slices, merges, packetizer, buffer,
                                        stream output, register file
   ``pclk``  20 ns, 40 ns in shift      APB slave
   ========  =========================  =========================================

The two clocks are asynchronous, and the handshake above carries every
crossing. The four control crossings (request, acknowledge and the two
in-reset flags) use ``cistus_sync``.

Reset length
~~~~~~~~~~~~

Each reset must last until the other domain has registered it and cleared its
half of the handshake, so that neither side leaves reset with the other still
holding old handshake state. Both resets have a minimum length of four
``pclk`` periods (80 ns).

For ``rst_n``, the ``clk`` reset synchronizer clears the domain at once and
the in-reset flag starts towards the ``pclk`` side. The flag can arrive just
after a ``pclk`` edge, and the first flop can resolve to the old value at the
next edge, so it is captured cleanly at the second edge and reaches the
second flop's output at the third. That is at most 3 x 20 ns = 60 ns. The
``clk`` side itself needs less. Its reset synchronizer clears every register
asynchronously and holds the domain for two more ``clk`` edges (up to
14.6 ns) after ``rst_n`` rises, which only lengthens the flag. We round 60 ns
up to four ``pclk`` periods, so the flag's own path delay and the first flop's
setup time do not eat into the minimum.

For ``presetn``, the ``pclk`` reset synchronizer clears the APB slave at once,
and the ``clk`` side registers the ``pclk`` flag within 3 x 7.3 ns = 21.9 ns
by the same argument. After release the ``pclk`` reset synchronizer takes two
``pclk`` edges and the APB slave's synchronizers refill over two more, so a
transfer proceeds at the fifth edge. We give ``presetn`` the same 80 ns, which
leaves more than 55 ns of margin and lets the tester and the testbench use one
figure for both.

Modes
~~~~~

The mode ``func`` is normal operation with ``test_mode`` and ``scan_en`` low.
The mode ``shift`` is scan shift at 25 MHz on both clocks with ``test_mode``
and ``scan_en`` high.

Every register except those of the two reset synchronizers is on a scan chain.
A chain never mixes clocks, so no lockup latches are needed. The slice has
four chains and the top twenty, with chains 0 to 15 made of the slices'
chains. Chains 16 to 18 hold the top's ``clk`` registers and chain 19 its
``pclk`` registers. The RTL declares the scan ports with the outputs tied low,
and the flow stitches the chains after global placement. At the top the flow
also puts an AND with ``scan_en`` on every ``scan_out``, so that the ports stay
low in operation as the RTL has them.

Register groups with a common enable are clock-gated by ``cistus_clock_gate``
around ``sg13g2_slgcp_1``, whose test enable is ``scan_en``, so every gate is
open during shift. At the top the flow splits every gate that drives more
than 16 registers into gates of 16 placed beside their registers. A single
gate over the 70 stream output registers got a subtree of nine levels, and its
own clock then came 2 ns before theirs, which left the enable from
``stream_ready`` too little time (run 046). ``cistus_sram_2p`` turns both SRAM ports off while
``scan_en`` is high, so shifting never writes an array or moves read data.

Levels and floorplan
--------------------

Slice
~~~~~

The slice is built around its four SRAMs, which block Metal1 to Metal4 and
have all their signal pins on one long edge on Metal2. They sit at the corners
of the core with their pin edges facing a central logic band. SRAM 0 and 1
(pairs 0-1 and 2-3) are at the south, mirrored (MX) with pins up, and SRAM 2
and 3 (pairs 4-5 and 6-7) at the north, at R0 with pins down. A 40 um gap
separates the two SRAMs of each row.

The logic follows the records. Input registers, encoders and staging sit at
the south gap, each pair's FIFO control and read register along its SRAM's
pin edge, and the head queues and merge in the middle of the band, with the
output register below the north gap.

All pins of the slice are in the two gaps, because only there can a route
leave the pin without crossing an SRAM. The south gap takes the 57 input pins
(``cmp_fail``, ``cmp_mask`` in channel order, ``cycle_valid``,
``cycle_count``) and the north gap the other 97 pins. A 40 um gap has 83
vertical tracks a layer at the 0.48 um pitch of Metal2 and Metal4, so the
north gap fills 97 of its 166 pin sites and its pins must use both layers.

The core is 2 x 702.83 um + 40 um = 1,446 um wide. Its height comes from the
cell area at the utilization target (see `Utilization and size`_). The
estimate gave about 660 um. The flow sizes the core for 482,000 um2 of cells
after the clock tree and repair, which the depth-3 slice's 445,900 um2 (run
042) and the depth-4 trial's 8% more placed area give. Then
(482,000 / 0.56 + 385,000) / 1,445.76 = 862 um, so the core is
1,445.76 x 861.84 um and the die 1,453.44 x 869.40 um. That leaves a band of
about 588 um between the SRAM rows.

Top
~~~

The four slices sit in one row along the south edge, 20 um apart, at R0 and
in channel order from west to east. A strip of standard-cell rows about 25 um
high between the south edge and the slices carries the repeaters of
``cycle_count`` and ``cycle_valid`` from their pins between slices 1 and 2 to
each slice's south gap. The compare inputs of each slice enter on the south
edge below its gap and pass straight up through the strip.

A band of rows north of the slices holds the slice queues and top merge at the
centre, the packetizer and packet buffer control below the buffer SRAMs, and
the APB slave, register file and counters towards the west edge, where APB,
clocks, resets and scan have their pins. The two buffer SRAMs sit at the
north edge, at R0 with pins down, about 750 um apart around the die's centre,
each moved by up to one strap period so that no TopMetal1 strap crosses its
edges. The slice queues and the top merge, one loop from the queues' head entries
through the key comparison back to the queues' clock gate enables, stand in
a fence of six strips in the gap between the SRAMs, 672 by 234 um, so that
the loop spans about 0.9 mm. Under the SRAMs, where the band is 90 um high,
the fence had run 1.7 mm along the die, and the loop missed its clock gate
enables by 0.85 ns (run 058). The stream output registers sit in a strip of
rows over the fence, beside their pins on the north edge of the gap. The die was
estimated at about 5.92 x 0.98 mm with a slice 700 um high. With the slice of
869.40 um it is 5,920.32 x 1,175.58 um (the 26.46 um strip, the slice and a
272.16 um north band, with margins), run 050.

Power grid
----------

The slice uses Metal1 followpin rails, horizontal Metal5 straps and vertical
TopMetal1 straps. Over the SRAMs the Metal5 straps cross the macros' upright
Metal4 supply pins and connect to them. The TopMetal1 straps are the slice's
supply pins: 10 um wide, VSS and VDD in turn every 30.7 um, and they run
from the slice's south edge to its north edge. Their pitch of 61.4 um is a
24th of the slice pitch at the top (the slice and a 20.16 um channel,
1,473.6 um), so one pattern of top TopMetal1 straps of the same width lies
on every slice's pins. The top's straps run over its own rows in the south
strip and the north band and through the channels, and each one that lies on
a slice pin is continued to the slice's edge, where it meets the pin
(flow/cistus_flc/pdn_join.tcl): the slices' current comes in at both of
their edges. Horizontal TopMetal2 pairs, 16 um a strap with 6 um between VSS
and VDD, every 62.75 um, run across the whole die and connect to the top's
TopMetal1 straps and to the slices' pins by TopVia2; the outermost pairs lie
on the south and north edges of the core. The supply enters at three taps
per rail on the north edge and three on the south edge, where the core rails
come down from the pad ring (flow/cistus_flc/pdn_taps.tcl). A tap is a
16 um TopMetal2 shape from the die edge across its rail's outermost strap,
VDD 20 um west and VSS 20 um east of a sixth, a half and five sixths of the
die's width. At each edge one rail's strap lies outside the other's (VSS on
the south edge, VDD on the north edge), so the outer strap is cut 5 um clear
of each tap of the inner rail, which then reaches the edge with no other net
in its way. The taps are the abstract's supply pins and sign-off's sources.
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for more than 50 um, straps and rings included.

A first grid, run 054, had 2.2 um TopMetal1 straps at the top that stopped
short of the slices, whose 3.2 um pins stopped 3.56 um inside their edges:
the edge pairs reached the slices only through two channel straps, and the
drop was 7.24% (VDD). runs/055_top_grid.rst has the cause and the figures of
the grid above.

The drop concentrates where current is densest: along the SRAM read-out
edges, over the merge trees and where the clock tree bunches buffers at the
pin edges. These are also the places where the compare inputs and the
40-bit count need tracks, so added straps and vias there are placed clear of
the gaps' signal tracks. Every strap, via and clock-buffer change made for the
drop is listed with the IR maps before and after.

Budgets
-------

Timing
~~~~~~

The period is 7.299 ns, with 220 ps of setup and 50 ps of hold uncertainty and
5% OCV derates. Setup is signed off at slow (1.08 V, 125 C), and hold at slow
and fast.

An input with 3.3 ns outside has 7.299 - 3.3 - 0.22 = 3.78 ns from its pin to
its register. The stream has 3.65 ns outside, so 7.299 - 3.65 - 0.22 =
3.43 ns from the clock to its pin, and ``stream_ready`` has the same 3.43 ns
to reach the output register. The cycle-count repeaters in the south strip
take about 1.3 ns of the 3.78 ns over the 2.2 mm from the centre pins to the
outer slices' gaps (estimate).

The SRAM read path has the least room. Clock-to-output at slow is 5.25 to
5.55 ns, or 5.83 ns at the upper end with 5% derate, so 7.299 - 0.22 - 5.83 =
1.25 ns remain, about 1.1 ns after the register's setup. Nothing but the wire
to the read register fits, and the early SRAM clock (below) adds to this
margin.

The merge loop (compare, select and pop) is estimated at 4.5 ns at slow. The
pop also selects the next state of each pair's read arbiter and head queue,
which were prepared earlier in the cycle, so it adds a multiplexer and not a
second compare.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's port budgets follow from the top's 3.3 ns, the strip's 1.3 ns and
the top's own registers in the north band, which sit up to 2.2 mm from an
outer slice's north gap. They are fixed for the project.

.. table:: Slice port budgets in ``func``

   ====================  =====  ========  ================================  ==========
   Port                  Dir    Budget    Made of                           In slice
   ====================  =====  ========  ================================  ==========
   ``cmp_fail``,         in     3.5 ns    3.3 ns outside, 0.2 ns strip      3.58 ns
   ``cmp_mask``
   ``cycle_valid``,      in     4.6 ns    3.3 ns outside, 1.3 ns strip      2.48 ns
   ``cycle_count``
   ``rec_ready``,        in     3.0 ns    top register, band route          4.08 ns
   ``cfg_*``, ``rst_n``
   ``rec_*``,            out    3.0 ns    band route, top register          4.08 ns
   ``ovf_event``
   ``scan_*``            both   25%       as at the top
   ====================  =====  ========  ================================  ==========

The last column is what the slice keeps after the 220 ps of uncertainty.
In ``shift`` every port has 10 ns at the 40 ns period. ``rst_n`` is timed as
recovery and removal against the slice's registers. The ``clk`` reset
synchronizer sits in the middle of the band, so its distance to every slice's
north gap is about the same as that of the slice queues.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock reaches every register 5.1 ns after the top's ``clk`` pin (mean, at
slow), which balances the block with the formatters. A slice's own tree has a
mean insertion of 2.7 ns from its ``clk`` pin, so the top delivers the clock
to each slice pin at 5.1 - 2.7 = 2.4 ns, the four pins within 0.05 ns of each
other. The top's own registers are balanced to 5.1 ns. Each mean is accepted
within 0.1 ns of its target.

Skew is at most 0.6 ns among the registers of a slice and 0.8 ns among all
registers of the design, flat. The two bind separately. Two slices each at
the limit of their mean and skew would exceed the flat figure, so the slice's
tree aims at 0.4 ns to leave the top room. The IHP fanout limit of 8 applies
on the clock nets too, so every tree buffer drives at most eight sinks.

.. table:: Clock targets at slow

   =======================================  ==========  ==========================
   Figure                                   Target      Accepted
   =======================================  ==========  ==========================
   insertion, slice ``clk`` to registers    2.7 ns      within 0.1 ns
   top ``clk`` to each slice ``clk`` pin    2.4 ns      four pins within 0.05 ns
   insertion, top ``clk`` to registers      5.1 ns      within 0.1 ns
   skew among a slice's registers           0.4 ns      at most 0.6 ns
   skew among all registers, flat           0.8 ns      at most 0.8 ns
   =======================================  ==========  ==========================

SRAM inputs need 0.85 to 1.03 ns of hold at slow and 0.3 to 0.4 ns at fast.
We clock the SRAM clock pins (``A_CLK`` and ``B_CLK`` of all 18 macros) up to
about 0.6 ns ahead of the registers around them. That covers most of the hold
requirement and lets the read data start earlier, and delay cells pad the
remaining 0.25 to 0.43 ns at slow, plus the 50 ps hold uncertainty. SRAM
clock pins are not registers, so this offset lies outside the insertion and
skew figures and is listed here instead.

In the slice the SRAM clock pins lead the registers by only 0.13 to
0.21 ns. The read address follows the merge's pop in the same cycle, and it missed
setup by 0.07 ns with the SRAMs 0.5 ns ahead (run 042) and by 0.04 ns at
0.25 ns ahead (run 048), while the read-out path kept about 1 ns. Delay
cells then make up the hold at the SRAM inputs. The flow tunes the SRAM
branch and the trunk on the built tree, so that the registers' mean comes
to 2.7 ns whatever the tree's own depth (run 065: 2.715 ns).

.. table:: SRAM clock pins clocked early

   =====  ============================================  ==================
   Level  Instances                                     Pins, early by
   =====  ============================================  ==================
   slice  ``u_pair0.u_sram`` to ``u_pair3.u_sram``      ``A_CLK``,
                                                        ``B_CLK``, 0.13
                                                        to 0.21 ns
   top    ``u_packet_buffer.u_sram_low``,               ``A_CLK``,
          ``u_packet_buffer.u_sram_high``               ``B_CLK``, up to
                                                        0.6 ns
   =====  ============================================  ==================

Each ``cistus_sram_2p`` instance holds the macro as ``u_macro``.

IR drop
~~~~~~~

The limit is 2% of the supply per rail at 1.25 times the virus workload's
power. A slice's supply pins sit on the top's grid, so the drops of the two
levels add, and we share the limit as 1.0% a level. Static drop is
proportional to current, so each level is signed off at 1.0% / 1.25 = 0.8% at
the virus workload's own power, which is 9.6 mV at 1.20 V.

The virus workload must write every SRAM in every cycle. With 32 channels
alternating, the slices offer 16 records per cycle while the top drains one,
so the 4,096 FIFO places fill after 4,096 / 15 = 273 cycles, and with
staging and head queues after about 280. After that the slice SRAMs are
written in only a small fraction of cycles. The virus
window is therefore the 256-cycle alternating burst from empty FIFOs, with
paired channels in opposite phase and the stream always ready. At 33.4 pJ a
write the slices' 16 SRAMs draw 16 x 33.4 pJ x 137 MHz = 73 mW in that window.
The testbench prints the window's start and end as the figures
``power_from_ns`` and ``power_to_ns``. The slice testbench has the same run,
because each placed slice counts at the top with the power of its own run.
In the slice run the window opens at burst cycle 11. The first records of
each channel fall through into empty head queues without an SRAM write, and
the first port A write of every pair comes at edge 11, once the epoch records
have left and the head queues hold four data records. ``make virus-window``
checks that all four SRAMs are written at every edge of the window.

Capacity
~~~~~~~~

Alternating fail and pass for 256 cycles gives a channel 128 data records and
at most two epoch records, one owed after reset and one when
``cycle_count[15:0]`` wraps, which happens at most once in 256 cycles. A
channel stores 128 + 3 + ``HEAD_DEPTH`` = 135 records in FIFO, staging and
head queue, which holds all 130 even if the top drained nothing.

Three staging places are needed when the two channels of a pair fail in
phase. The pair then offers port A one data record per cycle on average, so
the two reset epoch records never drain and stay in staging for the whole
burst. At the wrap both channels add an epoch record, and together with the
data record waiting for its turn on port A, five records need staging places
while the FIFO still has room. Two places a channel would give four and lose
one record, and the owed epoch would then cost many more. Three give six.

``HEAD_DEPTH`` must cover the refill loop. A pop before edge k steers the
read address, the SRAM samples it at edge k, the read register takes the data
at k+1 and the head queue at k+2, and the new entry can be popped before edge
k+3. One backlogged channel therefore drains at one record per cycle with
three records in its loop. The pop on the read address puts the merge
decision on the SRAM's address setup, which is why the slice's SRAMs are not
clocked early.

``HEAD_DEPTH`` is 4, and the fall-through keeps each channel's oldest record
at its head. A FIFO half receives a record only when its channel's claims
are full, or when it already holds records. From then on each pop of the
channel is refilled by a read granted in the same cycle, since the slice pops
one record per cycle and the arbiter serves the popped channel first. The
claims drop to 3 for a while when a record is written through port A in the
cycle of its channel's pop, because that record can be read only after its
write edge. Three claims still cover the loop. Such a channel takes the next
read that no refill claims, and the two channels of a pair are never short
together, so whenever both may read, one of them is popped and its refill
wins. The read turn and the empty-head rule therefore decide no read, which
``make formal-turn`` proves by induction on the RTL. A short channel holds
134 records at most instead of 135, still above the 130 of the burst. Two earlier designs missed the
ordering bound. With a depth of 3 and reads in turn, a read for the partner
left a draining channel's head empty for a cycle (record 049). With a depth
of 4 and no fall-through, every partner record needed port B while a
draining channel needed it in every cycle, so the partner's head ran dry and
its records left up to 121 cycles after their runs (run 062).

Utilization and size
~~~~~~~~~~~~~~~~~~~~

Utilization here is standard-cell area over the core area outside the SRAMs.
The slice's target is 56%, set by die cost per channel and at the high end
beside SRAMs that block the lower four metals. The slice core of about
1,446 x 660 um is 954,000 um2, of which the four SRAMs take
4 x 96,267 um2 = 385,000 um2. At 56% the remaining 569,000 um2 holds about
320,000 um2 of cells. These figures are estimates. The placed slice holds
387,844 um2 of cells at 48.8%, and 445,927 um2 at 56.1% after the clock tree
and repair (runs 020 and 021), in the larger core given under `Slice`_.
The routed slice of release 1.2 holds 458,005 um2 at 53.2% (run 065), after
its clock tree was sized by level and its tie cells shared up to the fanout
limit (run 064), so a core about 26 um lower would still meet 56%. Signoff's ``utilisation_pct`` counts
the macros as well and reads about (320,000 + 385,000) / 954,000 = 74% for
the same slice, so the project's floorplan check measures the definition
above.

The estimates are about 17,000 placed instances a slice and 12,000 at the
top, 80,000 in all, with 18 SRAMs of 702.83 x 136.97 um (96,267 um2). The head
queues move the slice's count most. Trial synthesis and placement of one RTL
at both depths gave 24,012 placed instances at a depth of 3 and 26,039 at 4
(runs 018 and 019, record 001). ``HEAD_DEPTH`` was 3, the nearer of the two,
until the ordering misses of record 049 made it 4.
Both counts are well above the estimate, because placement adds about 2,600
buffers for the library's fanout limit of 8 and, before run 064, about
1,300 tie cells (537 since). The
top's own logic synthesizes to 13,276 cells (run 026), so the design will
have about 115,000 placed instances in all rather than 80,000.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A record leaves its slice at edge 4 of the record pipeline, four cycles
after its run ends, against a limit of 10. The slice testbench measures the
worst case with one channel active and prints it as
``record_latency_cycles``.

The top emits one record per cycle. The 256-cycle burst leaves more than
4,000 records in the slices, and while they drain, the stream carries one
record on every edge. The top testbench's virus run counts the records over
at least 4,000 cycles of that drain and prints ``records_per_kcycle``, whose
target is 1000.

Order
~~~~~

A record can be overtaken by a younger key only while it is on its way from
its encoder to its head queue, because a merge always takes the smallest key
among the heads, the records of one channel reach their head in order, and a
channel with records in its FIFO half always has at least one of them at its
head (see `Capacity`_). Once
the record is at its head, no younger key leaves before it except the record
already in the output register. The bounds that follow from this are given in
`interface`_. An epoch record sorts at the first cycle of its epoch and
can leave ahead of older data records of other channels.

.. _interface: interface.rst
