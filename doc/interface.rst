Interface
=========

cistus-FLC receives one compare result per channel and cycle from the 32
channel formatters, writes one 32-bit record for every run of failing cycles
and delivers the records as 64-bit beats on a valid/ready stream. This page
gives what is seen at the ports of the top level (``cistus_flc``) and of the
slice partition (``cistus_slice``), and at the APB registers, in enough detail
to build a testbench from it.

Clock edges are rising edges of ``clk`` unless ``pclk`` is named. "Cycle N"
is the clock period that ends with edge N, so an input driven during cycle N
is captured at edge N.

Records
-------

A channel's compare input counts only in a cycle with ``cycle_valid`` high.
In such a cycle the channel passes when its fail bit is low, has a fail when
fail is high and mask is low, and has a masked fail when both are high. A
channel whose enable is low passes in every valid cycle. A run is a maximal
sequence of valid cycles in which the channel fails (masked or not). Cycles
with ``cycle_valid`` low neither extend nor end a run.

Each run produces one data record. Its start cycle is the value of
``cycle_count`` in its first cycle and its length counts its valid cycles.
A run ends at the valid cycle that closes it:

* the first valid passing cycle after it,
* the cycle in which its length reaches 8191, so that the next failing cycle
  starts a new run, or
* a flush, as described under `Flush`_.

.. table:: Record format

   ======  ===============================  ==================================
   Bits    Data record                      Epoch record
   ======  ===============================  ==================================
   31      parity                           parity
   30:29   type: 01 fail run, 10 masked     type 00
           run
   28:13   start cycle bits 15:0            zero
   12:0    run length, 1 to 8191            bits 23:0: start cycle bits 39:16
   ======  ===============================  ==================================

The type is 01 when any cycle of the run was an unmasked fail, and 10 when
every cycle of it was a masked fail. Type 11 is never written. Bits 28:24 of
an epoch record are zero. The parity bit makes the number of ones in the
32-bit word odd.

Epochs
~~~~~~

Each channel remembers the epoch (start cycle bits 39:16) of the last epoch
record it stored. A channel owes an epoch record after reset and after any of
its records has been dropped. When a run starts, the channel writes an epoch
record in that same cycle if it owes one or if the run's epoch differs from
the remembered one. The epoch record carries the run's epoch. The data record
follows when the run ends, so a channel writes at most one record per cycle
(see `Flush`_ for the one exception that the encoder avoids).

Storage and drops
~~~~~~~~~~~~~~~~~

Each channel stores its records in a three-entry write staging queue and a
128-entry FIFO in the pair's SRAM, and then in its head queue. A record is
stored when staging and FIFO together have a free place. A run that needs an
epoch record is admitted only when there are two free places. The epoch
record takes one and the other is reserved for the run's data record. When
there are fewer than two free places, the epoch record is not stored and the
whole run is dropped: its data record is discarded when the run ends. A run
without an epoch record whose data record finds no free place loses that
record. The reserved place is never given to another record.

Places are counted over staging and FIFO together, and a record also needs a
free place in its staging queue when it is written. A staging queue fills
while its FIFO has room only when the two channels of a pair keep port A busy
in every cycle and epoch records collect behind their data records. With a
count that advances by one each cycle, that takes more than one wrap of
start cycle bits 15:0 within one such stretch. A count that enters a new epoch
at every run or every second run fills a staging queue within a few runs. A
record that finds its staging queue full is lost, a reserved data record
included. The channel then owes an epoch record at its next run, so while
port A stays busy it loses a record at nearly every run, often the data
record, and the stream can carry several of its epoch records with no data
record between them.

Every lost record (an epoch record refused at the start of a run, and the
data record of a dropped run or one that found no place) raises the channel's
``ovf_event`` bit for one cycle, in the cycle after the one in which the
record would have been written. After a loss the channel owes an epoch
record, so a data record is never delivered behind a missing epoch record.

With all FIFOs empty at the start, every channel can fail on alternate valid
cycles for 256 cycles, in any phase against its pair partner and with the
16-bit start cycle wrapping anywhere inside the burst, without a loss, while
the stream is always ready.

Flush
~~~~~

``cfg_flush`` (in the slice) or the FLUSH bit of CONTROL (at the top) closes
every open run. In the cycle in which a channel applies the flush:

* if a run is open and did not start in this cycle, the cycle is first
  processed as usual (a valid failing cycle extends the run, a valid passing
  cycle closes it) and a run that is still open is then closed, its data
  record written in this cycle;
* if a run starts in this cycle, the channel keeps the flush pending and
  applies it in the next cycle by the same rule;
* if no run is open, the flush has no effect on the channel.

A run that ends on the flush is therefore never split: a failing flush cycle
is part of the run that it closes. The packetizer handles the flush as
described under `Packets`_.

Parity injection
~~~~~~~~~~~~~~~~

Writing 1 to bit c of PARITY_INJECT (``cfg_parity_inject[c]`` in the slice,
a one-cycle pulse) arms channel c. The next record that channel c stores,
data or epoch, has its parity bit inverted, and the channel is disarmed. A
second write while armed has no further effect. The record is otherwise
unchanged, and only the packetizer checks parity.

Order
-----

Every record carries a 40-bit sort key: ``{epoch, start[15:0]}`` for a data
record and ``{epoch, 16'h0}`` for an epoch record. Keys are compared as serial
numbers: key a comes before key b when (b - a) mod 2^40 is less than 2^39,
and a equals b when they are the same.

Each merge (eight channels in the slice, four slices at the top) looks at the
oldest entry of every input in one cycle and takes the input whose key comes
before or equals the key of every other valid input, with ties to the lower
channel (slice). When no input satisfies this, which happens only when the
valid keys span half of the key space or more (for example after a corrupted
epoch), the merge takes the lowest valid input. A merge therefore always
takes a record when any input holds one, and takes at most one per cycle.

The following is guaranteed at the ports while the keys present in the design
span less than half of the key space. A tie counts as the lower channel's
(slice's) key coming first.


* The records of one channel leave in the order in which its encoder wrote
  them.
* Once a record is the oldest entry of its channel's head queue, no record
  with a later key leaves its slice before it, except one already in the
  slice output register. Once a record is the oldest entry of its slice
  queue at the top, no record with a later key leaves the top merge before
  it, except one already in the top merge's output register.
* As seen at the slice ports with ``rec_ready`` held high: a record B whose
  key comes after that of record A leaves ahead of A only if B leaves no
  later than 12 cycles after the cycle in which A's run ended.
* As seen at the top ports with ``stream_ready`` held high, and while no
  more than eight records are written by all channels together in any eight
  consecutive cycles: a record B whose key comes after that of record A
  leaves ahead of A only if B leaves no later than 24 cycles after the cycle
  in which A's run ended.

For an epoch record, the cycle in which its run ended is read as the cycle
in which the record was written (the run's first cycle).

The cycle bounds are not kept through a burst beyond that rate, such as an
epoch change on every channel at once. The top drains one record per cycle,
so a record can then wait behind the burst in its slice queue while later
keys of other slices pass it, and only the structural rule above holds.

A record leaves out of key order only in a short window around the end of its
run. Note that keys follow the start cycle, so a long run that started early
leaves after short runs that started later but ended first. An epoch record
sorts at the first cycle of its epoch and can leave ahead of older data
records of other channels.

Latency
~~~~~~~

With one channel active and ``rec_ready`` high, a data record leaves the
slice (``rec_valid`` and ``rec_ready`` high at an edge) at most 10 edges
after the edge that captures the cycle that ends its run. The design takes 4
edges, since such a record passes from write staging straight into its head
queue. The measured figure is printed by the slice testbench as
``record_latency_cycles``.

Throughput
~~~~~~~~~~

While records wait and the output is ready, a slice delivers one record per
cycle and the top one beat per cycle. This holds for any set of backlogged
channels, including one channel alone and the two channels of one pair, since
each pair's read port and each merge move one record per cycle.

Top level ports
---------------

.. table:: ``cistus_flc`` ports

   =================  ====  =====  ==========================================
   Port               Dir   Width  Function
   =================  ====  =====  ==========================================
   ``clk``            in    1      main clock, 137 MHz
   ``rst_n``          in    1      ``clk`` domain reset, active low
   ``pclk``           in    1      APB clock, 50 MHz, asynchronous to ``clk``
   ``presetn``        in    1      ``pclk`` domain reset, active low
   ``cmp_fail``       in    32     fail bit of channel c on bit c
   ``cmp_mask``       in    32     mask bit of channel c on bit c
   ``cycle_valid``    in    1      this cycle counts
   ``cycle_count``    in    40     test cycle count of this cycle
   ``stream_valid``   out   1      beat valid
   ``stream_ready``   in    1      sink accepts a beat
   ``stream_data``    out   64     beat
   ``apb_sel``        in    1      APB select
   ``apb_enable``     in    1      APB access phase
   ``apb_write``      in    1      APB write
   ``apb_addr``       in    12     APB byte address
   ``apb_wdata``      in    32     APB write data
   ``apb_rdata``      out   32     APB read data
   ``apb_ready``      out   1      APB transfer complete
   ``apb_slverr``     out   1      APB error
   ``test_mode``      in    1      scan test mode, low in operation
   ``scan_en``        in    1      scan shift enable, low in operation
   ``scan_in``        in    20     scan chain inputs
   ``scan_out``       out   20     scan chain outputs
   =================  ====  =====  ==========================================

Compare inputs and ``cycle_valid`` and ``cycle_count`` are registered at the
slice inputs on every edge. ``test_mode`` and ``scan_en`` must be low in
operation. Scan chains 0 to 15 belong to the slices (slice s chain j is chain
4s+j), 16 to 18 to the top's ``clk`` registers and 19 to its ``pclk``
registers. Every ``scan_out`` is low while ``scan_en`` is low.

Stream
~~~~~~

A beat moves at an edge at which ``stream_valid`` and ``stream_ready`` are
both high. While ``stream_valid`` is high and the beat has not moved,
``stream_valid`` and ``stream_data`` hold. ``stream_valid`` may rise at any
edge, and ``stream_ready`` may change at any edge without waiting for
``stream_valid``. With ``stream_ready`` held high and beats waiting, one beat
moves at every edge. No beat is lost or repeated for any pattern of
``stream_ready``.

.. table:: Beat format

   ======  =====================================================
   Bits    Field
   ======  =====================================================
   63      start of packet (first beat of a packet)
   62      end of packet (last beat of a packet)
   61      parity error found in this record
   60:56   channel, 0 to 31
   55:40   packet sequence number
   39:32   beat index within the packet, 0 for the first beat
   31:0    the record, unchanged
   ======  =====================================================

Packets
~~~~~~~

The packetizer counts packets from sequence number 0 after reset, and the
number wraps from 65535 to 0. A packet closes:

* after PACKET_LENGTH records (values 0 and 1 both mean one record), and at
  once when PACKET_LENGTH is lowered to or below the number of records
  already in the open packet,
* when IDLE_TIME is not zero and no record has arrived for IDLE_TIME cycles
  since the last one (a record that arrives IDLE_TIME cycles after the last
  one still joins the packet), or
* on a flush.

IDLE_TIME counts every cycle in which no record is taken, also while a full
buffer keeps records waiting. A new IDLE_TIME is compared from the second
edge after the write takes effect. It counts from the last record also when
it is written later, so a value below the cycles already passed closes the
packet at once.

A flush is held pending in the packetizer. It takes effect once, counted from
the flush request, no record has arrived for 32 consecutive cycles in which
the packetizer could have accepted one (as with IDLE_TIME, a record that
arrives in the 32nd of those cycles still joins the packet). That is longer
than the latency from an encoder to the packetizer without contention. The
open packet is then closed, and the flush completes.
A flush that finds no open packet completes without a beat. A second flush
while one is pending is merged with it.

The packetizer holds the newest beat until it knows whether that beat ends
its packet, and then writes it into the packet buffer, so the end of packet
bit is always set in the beat itself. A packet never has zero beats. The
packet buffer holds 256 beats. When it is full the packetizer stops taking
records, the merges stop, and records collect in the slice FIFOs until they
overflow.

The packetizer checks the parity of every record. A record with even parity
has bit 61 of its beat set, increments PARITY_ERROR_COUNT and sets its
channel's bit in PARITY_FLAGS. It counts every record it takes, data or
epoch, in its channel's RECORD_COUNT.

APB
---

The APB slave follows the AMBA APB protocol with wait states: a transfer has a
setup cycle (``apb_sel`` high, ``apb_enable`` low) and access cycles
(``apb_sel`` and ``apb_enable`` high) until ``apb_ready`` is high. ``apb_rdata``
and ``apb_slverr`` are valid in the cycle with ``apb_ready`` high. Addresses
are byte addresses of 32-bit registers, and ``apb_addr[1:0]`` is ignored.

Each transfer is passed to the register file in the ``clk`` domain by a
four-phase handshake through two-flop synchronizers. At the nominal clocks a
transfer has five to seven access cycles, the last with ``apb_ready`` high. A
read returns the value at the ``clk`` edge that executes it. A write takes
effect at the ``clk`` edge that executes it, before ``apb_ready`` rises.
ENABLE, CHANNEL_ENABLE, FLUSH and PARITY_INJECT apply from the compare inputs
of the next cycle.

.. table:: Register map

   ======  ====================  ======  ===========  ==================================
   Offset  Name                  Access  Reset        Function
   ======  ====================  ======  ===========  ==================================
   0x000   ID                    RO      0xC157F1C0   identification
   0x004   CONTROL               RW      0x00000000   bit 0 ENABLE; bit 1 FLUSH, bit 2
                                                      CLEAR_COUNTERS (write 1, read 0)
   0x008   CHANNEL_ENABLE        RW      0xFFFFFFFF   bit c enables channel c
   0x00C   PARITY_INJECT         WO      0            write 1 to bit c: invert the
                                                      parity of channel c's next record
   0x010   PACKET_LENGTH         RW      0x00000010   bits 7:0, records a packet
   0x014   IDLE_TIME             RW      0x00000000   bits 15:0, cycles; 0 disables
   0x018   OVERFLOW_FLAGS        W1C     0            bit c: channel c lost a record
   0x01C   PARITY_FLAGS          W1C     0            bit c: parity error on channel c
   0x020   PARITY_ERROR_COUNT    RO      0            records with a parity error
   0x024   DROP_COUNT            RO      0            records lost, all channels
   0x028   STATUS                RO      0            bits 8:0 packet buffer level;
                                                      bit 16 flush pending
   0x100   RECORD_COUNT0 to 31   RO      0            0x100 + 4c: records of channel c
   ======  ====================  ======  ===========  ==================================

A channel counts only while ENABLE and its CHANNEL_ENABLE bit are both high;
otherwise it passes in every valid cycle. Unused bits and PARITY_INJECT read
0. A write to a
read-only register is ignored. An access to an address outside the map
completes with ``apb_slverr`` high, reads 0 and has no effect. The counters
are 32 bits wide and wrap. CLEAR_COUNTERS clears RECORD_COUNT,
PARITY_ERROR_COUNT and DROP_COUNT. When a W1C bit is set by hardware in the
same cycle as software clears it, it stays set. When a counter is cleared in
the same cycle as it counts, it reads 0 afterwards. The packet buffer level
in STATUS counts the beats that hold a place in the 256-beat buffer, the beat
that the packetizer holds back included, so it reads 256 exactly while the
packetizer takes no record. Up to five beats that have left the buffer for the
stream output register and its four-entry skid buffer are not counted.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-flop reset synchronizers in their own domains. In ``test_mode`` the
synchronizers are bypassed and the tester drives the resets directly.

.. table:: Reset behaviour

   ======================  ==============================================
   Reset                   Effect
   ======================  ==============================================
   ``rst_n`` alone         Clears the slices, merges, packetizer, packet
                           buffer, stream output and register file.
                           ``stream_valid`` falls. APB transfers complete
                           at once with ``apb_slverr`` high, writes are
                           ignored and reads return 0, until the ``pclk``
                           side has seen the reset end.
   ``presetn`` alone       Clears the APB slave. The ``clk`` side clears
                           its side of the handshake. Records and the
                           stream continue.
   both                    Both of the above.
   ======================  ==============================================

The minimum length of each reset is four ``pclk`` periods (80 ns), which
covers the other domain's two-flop synchronizer and the reset synchronizer in
its own domain. No transfer is accepted while the logic behind it is in reset.

A transfer is taken up at the ``pclk`` edge that ends its setup cycle, or at
the fifth ``pclk`` edge after ``presetn`` rises if its setup cycle ends before
that edge. It completes with ``apb_slverr`` high when the ``pclk`` side sees
the ``clk`` domain in reset at that point. The fifth edge comes at most
100 ns after the release of ``presetn``, so a transfer set up earlier has up
to four more access cycles than the five to seven given under `APB`_. A
``pclk`` cycle in which a reset ends counts as the first ``pclk`` cycle after
it.

Transfers that meet a reset:

* While ``presetn`` is asserted ``apb_ready`` is low and no transfer is
  accepted.
* A transfer that is taken up while the ``pclk`` side sees the ``clk``
  domain in reset, or that is in its access phase when ``rst_n`` asserts and
  has not yet been executed, completes with ``apb_slverr`` high and read
  data 0, and a write has no effect.
* A read that the ``clk`` side has already executed when ``rst_n`` asserts
  may complete with ``apb_slverr`` low, and then returns the value that was
  read. The read data register is not cleared by ``rst_n``.
* A transfer in flight when ``presetn`` asserts is abandoned by the APB
  slave. The ``clk`` side may or may not execute it, and if it does, with the
  address, data and direction as issued, since those registers are not reset
  by ``presetn``.
* A transfer whose setup cycle comes in the first ``pclk`` cycle after
  ``presetn`` ends is taken up at the fifth ``pclk`` edge after ``presetn``
  rises. It completes normally unless the ``pclk`` side sees the ``clk``
  domain in reset at that edge, as it can when ``rst_n`` is released after
  ``presetn``.
* The ``pclk`` side sees the end of ``rst_n`` through its synchronizer at most
  three ``pclk`` periods after ``rst_n`` rises, and until then completes
  transfers with ``apb_slverr`` high as above. The flag that it synchronizes
  is the output of the ``clk`` reset synchronizer, released at the second
  ``clk`` edge after ``rst_n`` rises (at most 14.6 ns). The two-flop
  synchronizer on ``pclk`` passes it within two ``pclk`` periods, because its
  first flop can resolve to the old value only at an edge that comes just
  after the change. That is 54.6 ns in all.
* A transfer whose setup cycle comes in the first ``pclk`` cycle after
  ``rst_n`` ends therefore either completes with ``apb_slverr`` high, read
  data 0 and no effect, or is accepted and completes normally, depending on
  the phase of the two clocks and on the edge at which it is taken up. One
  taken up three ``pclk`` periods or more after ``rst_n`` rises completes
  normally.

Where requests meet
-------------------

.. table:: Simultaneous requests

   ==========================================  ==========================================
   Case                                        Outcome
   ==========================================  ==========================================
   Both channels of a pair write port A in     Round robin between the two channels;
   one cycle                                   the other keeps its record in staging.
   Port A writes and port B reads one address  Never happens: a read is started only for
                                               an entry written at an earlier edge.
   Equal keys in a merge                       The lower channel (slice) is taken.
   No key before all others in a merge         The lowest valid input is taken.
   Flush while a packet is open                The packet closes once the flushed records
                                               have arrived (32 idle cycles).
   Flush in the cycle in which a run starts    That channel applies it one cycle later.
   PACKET_LENGTH lowered mid-packet            The packet closes at once if it already
                                               holds that many records.
   Parity injection during traffic             The next record stored after the arming
                                               edge is inverted; which record that is
                                               depends on the cycle of the write.
   Overflow at an epoch boundary               The run that needs the new epoch is dropped
                                               whole unless two places are free.
   Hardware sets and software clears a flag    The flag stays set.
   Counter counts and is cleared together      The counter reads 0.
   APB access during a reset                   As listed under `Resets`_.
   ==========================================  ==========================================

Slice partition ports
---------------------

``cistus_slice`` serves channels 8s to 8s+7 of the top as its channels 0 to 7.
It has no reset synchronizer and receives the synchronized ``clk`` reset.

.. table:: ``cistus_slice`` ports

   ========================  ====  =====  ======================================
   Port                      Dir   Width  Function
   ========================  ====  =====  ======================================
   ``clk``                   in    1      main clock
   ``rst_n``                 in    1      synchronized reset, active low
   ``cmp_fail``              in    8      fail bits
   ``cmp_mask``              in    8      mask bits
   ``cycle_valid``           in    1      this cycle counts
   ``cycle_count``           in    40     test cycle count
   ``rec_valid``             out   1      record valid
   ``rec_ready``             in    1      record taken
   ``rec_data``              out   32     record
   ``rec_channel``           out   3      channel within the slice
   ``rec_epoch``             out   24     epoch of the record's key
   ``ovf_event``             out   8      one cycle per lost record
   ``cfg_channel_enable``    in    8      channel enables (level)
   ``cfg_parity_inject``     in    8      one-cycle pulses, arm parity inversion
   ``cfg_flush``             in    1      one-cycle pulse, close open runs
   ``scan_en``               in    1      scan shift enable
   ``scan_in``               in    4      scan chain inputs
   ``scan_out``              out   4      scan chain outputs
   ========================  ====  =====  ======================================

The configuration inputs are registered together with the compare inputs, so
a ``cfg_flush`` or ``cfg_parity_inject`` pulse driven in cycle N, and a change
of ``cfg_channel_enable`` in cycle N, apply to the compare inputs of cycle N.
The compare inputs captured at the first edge after ``rst_n`` rises count.

``rec_valid`` with ``rec_data``, ``rec_channel`` and ``rec_epoch`` follow the
same valid/ready rule as the stream. ``rec_epoch`` is the epoch of the key,
so the key of the record is ``{rec_epoch, rec_data[28:13]}`` for a data
record and ``{rec_epoch, 16'h0}`` for an epoch record.
