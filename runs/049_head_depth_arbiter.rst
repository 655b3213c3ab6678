Ordering misses at the pair read port: HEAD_DEPTH 4 and a new arbiter
=====================================================================

New slice bench checks for the read arbiter's surviving mutants found that the
RTL of run 048 breaks the third ordering rule of the interface (records of
one slice, ``rec_ready`` held high). A channel that drains a backlog at one
record per cycle loses a refill whenever its pair partner takes port B, for
example to fill a partner head queue that has just received a newer record.
With three head places and a three-edge refill loop there is no slack, so
the draining channel's head runs empty for a cycle, and newer keys of other
channels leave ahead of its older entries::

   BENCH FAIL pair_high: channel 1 key 01000001cc left ahead of channel 0 key 01000000d2,
              loaded 257 edges after that run ended (edge 477, 3478000)

The arbiter now serves first a channel whose head queue is empty with no read
in flight, so that the merge sees its oldest key, then the channel that the
merge pops in the same cycle, and otherwise the two in turn.
``HEAD_DEPTH`` is 4, which leaves one entry for the read that an empty
partner head takes first. Each outcome's choice is still prepared ahead of
the merge, so the late pop only steers the read-address multiplexer as
before.

The patterns came from a scratch copy of the slice bench with extra tests:
``pair_high`` over six start offsets of the newer records, and ``sweepg``,
a channel draining at two in three or three in four cycles beside a channel
of another pair while its partner starts short runs, over 864 combinations
of side, share, epoch records, run length, offset, interval and warm start.

.. table:: Pattern runs that break the ordering bound

   ==============================  ===============  ===============
   RTL                             ``pair_high``    ``sweepg``
   ==============================  ===============  ===============
   run 048 (depth 3, turns only)   2 of 6           226 of 864
   new arbiter, depth 3            2 of 6           90 of 864
   new arbiter, depth 4            0 of 6           0 of 864
   ==============================  ===============  ===============

``pair_newer`` (five seeds) failed on the old RTL
and passes with the change. ``pair_random`` still fails on two of five seeds
with depth 4, but it drives ``rec_ready`` low at random and moves
``cycle_count`` backwards, both outside the rule's conditions. The scratch
tests are not part of the project's bench; the bench's own
``test=drain_one`` carries the two checks that the mutants needed
(``late_partner`` and ``shared_drain``).

With the fixed RTL the slice's design, bench (15 of 15), coverage and
mutants checks pass (30 of 30 and 18 of 20 caught), and the top's design,
bench (16 of 16) and coverage pass. Depth 4 adds about 2,000 placed cells a
slice (record 001), so the slice core is sized for 482,000 um2 of final cells,
and the die grows from 1,453.44 x 824.04 um to 1,453.44 x 869.40 um.
