Setup repair after placement
============================

Runs 005 and 006 (RTL of 06:08 and 06:12, the same slice files) ran the
ORFS ``place_repair_timing`` step on the placed slice. At depth 4 it
started from -0.524 ns and reported +0.009 ns, yet the database read
-0.298 ns at the slow corner afterwards. The worst path ended in a chain of
seventeen ``rebuffer`` cells on one net::

    u_merge/_10674_/Y (sg13g2_nand3_1)           4.683
    u_merge/rebuffer13423/X (sg13g2_buf_1)       4.825
    ...
    u_merge/rebuffer13406/X (sg13g2_buf_1)       6.658
    u_merge/rec_channel[0]$_DFF_PN0_/D           6.988
    -0.298   slack (VIOLATED)

Removing the chained buffers (``cistus::remove_buffer_chains``, chains of
three or more) brought the same database to -0.03 ns. The step also
inserted 322 hold buffers with ideal clocks, which the clock tree would make
wrong.

The flow therefore runs its own repair in the detailed placement hook:
setup only, with ``-skip_last_gasp``, then chain removal and a second pass
if any chain was found, then legalization. Hold is repaired after the tree.

.. table:: Depth 4, slow corner, func mode

   ==========================  ========  =========
   Database                    WNS (ns)  TNS (ns)
   ==========================  ========  =========
   Placed, no repair           -0.524    -49.854
   ORFS repair_timing          -0.298    -0.363
   Chains removed              -0.030
   ==========================  ========  =========

At depth 3 the ORFS step reached -0.022 ns with no chain on the worst path.
