Routing probe at depth 3
========================

A copy of run 021 (depth 3, after the clock tree, with the free places next
to the clock pin) went through the ORFS global and detailed routing steps in
a scratch folder, as run 016 had. Global routing again had no overflow
(Metal2 45 %, Metal3 57 %). Its repair started from -0.596 ns and ended at
+0.001 ns with global-route parasitics, with 11 hold buffers on scan paths.

Detailed routing took 11.6 minutes on 8 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

so the spacing fault at the clock pin of run 016 is gone. The one antenna
fault that global routing found was repaired before detailed routing.

.. table:: Run 016 against run 022

   ===========================  ==========  ==========
   Figure                       016 (d 4)   022 (d 3)
   ===========================  ==========  ==========
   Global route overflow        0           0
   Setup WNS after repair (ns)  +0.004      +0.001
   Detailed route violations    1           0
   Signal wire length (mm)                  1,266
   Instances                    27,512      25,786
   Utilization                  55.5 %      56.2 %
   ===========================  ==========  ==========

Not checked: timing with extracted parasitics after detailed routing, the
clock tree against the specification's insertion and skew, and the GDS
(fill, DRC and LVS were not run).
