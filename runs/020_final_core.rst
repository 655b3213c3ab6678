Core size at depth 3
====================

With the RTL's default depth now 3, the slice placed at 44.9 % of a core
that had been sized for the depth-4 design (run 017, 386,725 um2 in
860,947 um2 outside the SRAMs), far from the 56 % that the specification
sets. The core is now sized for the depth-3 design. From runs 014 and 015,
the tree and the repair after it add 15 % to the placed area, so the depth-3
slice should finish near 387,000 x 1.15 = 445,000 um2. That gives a core
height of (445,000 / 0.56 + 4 x 96,267) / 1445.76 = 815.9 um, rounded up to
216 rows of 3.78 um (816.48 um).

.. table:: Runs 020 and 021, RTL default (depth 3)

   =========================  =============  ==============
   Figure                     020 (placed)   021 (tree)
   =========================  =============  ==============
   Core (um)                  1445.76 x 816.48
   Die (um)                   1453.44 x 824.04
   Setup WNS, slow (ns)       +0.029         -0.017
   Setup TNS, slow (ns)       0.000          -0.017
   Hold WNS (ns)              -0.554 (1)     +0.049
   Instances                  24,012         25,694
   Cell area (um2)            387,844        445,927
   Utilization                48.8 %         56.1 %
   =========================  =============  ==============

(1) Ideal clocks, slow corner. Run 021's hold is at the fast corner, after
522 hold buffers, most on SRAM inputs.

The worst placed path runs from a head queue's key through the merge into
the pair's read counter::

    Startpoint: g_channel[6].u_head/head_key[31]$_DFFE_PP_
    Endpoint: u_pair0/g_channel[0].read_count[6]$_DFFE_PN0P_
    +0.029   slack (MET)

``make slice-place`` took 3 minutes 40 seconds from a clean build on
8 threads (run 017), and its checks, ``check-floorplan``,
``check-floorplan-bad`` and ``early-slice`` all passed on run 020.
Routing repair after this will add a little area, which the 0.1 % of
headroom here does not cover; about 56.5 % is the expected final figure.
