Head queue depth
================

The slice's size is set mostly by ``HEAD_DEPTH``, and the plan picks 3 or 4,
whichever comes nearer 17,000 placed instances. We tried both twice.

The first trial (runs 001 to 006) used the RTL of 06:03 to 06:12, in which
``HEAD_DEPTH`` was a ``localparam`` of 4; the depth-3 build came from an
edited copy of ``cistus_slice.sv`` outside ``rtl/``. Since then the RTL has
made it a parameter with a default of 3 and closes the refill loop in three
edges, so the second trial (runs 018 and 019) used one snapshot of the RTL
(07:06) and set depth 4 on the command line
(``make slice-place SLICE_HEAD_DEPTH=4``, which passes ``HEAD_DEPTH`` to the
front end). Both builds of a trial ran the same flow: ABC area script, ABC
buffers removed, scan swap, shared tie cells, setup repair after placement.

.. table:: Second trial, instances and area by depth

   ============================  ==========  ==========
   Figure                        Depth 3     Depth 4
   ============================  ==========  ==========
   Flip-flops                    3,190       3,478
   Clock gates                   85          93
   Synthesis, instances          20,138      22,118
   Synthesis, without buffers    19,112      21,020
   Synthesis, cell area (um2)    313,545     340,922
   Placed, instances             24,012      26,039
   Placed, cell area (um2)       387,844     418,934
   Placed setup WNS (ns)         +0.029      +0.002
   ============================  ==========  ==========

The first trial gave 17,871 and 18,957 instances at synthesis (06:03) and
24,397 and 25,701 placed (06:12). Placement adds about 2,600 buffers (port
buffers, the scan enable and reset trees, and fanout repair under the
library's limit of 8) and 1,300 to 1,400 tie cells, most of them on the
reset pins of flops that have no reset in the RTL.

Depth 3 is nearer the estimate, by about 2,000 instances and 31,000 um2,
though neither comes near 17,000. With the refill loop now three edges long,
depth 3 still drains a backlogged channel at one record a cycle, so we
recommend 3, the RTL's default, and the core is sized for it.

Not checked here: throughput at either depth (that is the testbench's).
