Clock trunk and early SRAM clock
================================

The stock tree of run 021 reached the slice's registers 1.60 ns after the
``clk`` pin (mean at slow, estimated wires), against the specification's
2.7 ns, and clocked the SRAMs with their registers (-0.10 to +0.06 ns from
the mean) instead of about 0.5 ns ahead. Its skew was 0.26 ns. The tree is
now built in three parts:

* ``clock_prepare.tcl`` (``PRE_CTS_TCL``) takes the eight SRAM clock pins off
  the clock net, so the tree builder neither balances them with the
  registers nor builds a macro tree for them.
* ``clock_tree_synthesis`` builds the register tree as before (clusters of 8,
  100 um between buffers, gated branches under their gates).
* ``clock.tcl`` (``POST_CTS_TCL``) puts a trunk between the pin and the
  tree's roots (``sg13g2_buf_4``, ``dlygate4sd3_1``, ``dlygate4sd1_1``,
  ``buf_4``), at the centre of the band, 150 um or more from either SRAM
  read-out edge, and moves the roots to its end. The SRAM branch is tapped
  after the trunk's first delay cell (``dlygate4sd3_1``, ``dlygate4sd1_1``,
  ``buf_8``) and drives one ``buf_16`` on each side, level with the centre,
  which feeds ``A_CLK`` and ``B_CLK`` of its two SRAMs straight across the
  band. No buffer of the trunk or branch stands at a pin edge.

The cells were chosen from a trial on a copy of run 021's tree (delays at
slow: ``dlygate4sd3_1`` 0.60 to 0.67 ns, ``dlygate4sd1_1`` 0.26 ns,
``buf_4`` 0.16 ns). The tap for the SRAMs comes early in the trunk because
the register tree itself takes about 1.5 ns from its root and the SRAM
branch only 0.5 ns with its buffers.

Figures are from ``make clock-report`` (slow, mean of early and late).

.. table:: Clock figures at slow

   ===============================  ==========  ==========  ==========
   Figure                           Run 021     Run 038     Run 041
                                    (stock)     after tree  routed
   ===============================  ==========  ==========  ==========
   Parasitics                       estimate    estimate    sign-off
                                                            slow SPEF
   Mean insertion (ns)              1.596       2.673       2.660
   Earliest, latest register (ns)   1.47, 1.74  2.53, 2.83  2.49, 2.77
   Skew among registers (ns)        0.261       0.296       0.282
   SRAM clock pins from mean (ns)   -0.10 to    -0.54       -0.50
                                    +0.06
   Hold buffers after the tree      522         198         429 (1)
   ===============================  ==========  ==========  ==========

(1) With 0.15 ns of extra hold margin at the SRAM clock pins in the flow's
SDC (run 041). The first routed run 039 read 2.627 ns mean and 0.329 ns skew
with the flow's nominal extraction.

Every clock net has at most eight sinks: the tree's clusters are eight, the
trunk nets have two loads and the two SRAM side buffers four each, and
sign-off's fanout check passes. The SRAMs are listed in the specification as
clocked early, outside the skew figures.

The early SRAM clock cost the SRAM address inputs about 0.3 ns of setup
before repair (``u_pair2/u_sram/u_macro/B_ADDR[1]`` at -0.29 ns), which
repair closed, and it cut the hold buffers after the tree from 522 to 198.
Run 038 ended at -0.002 ns setup at slow and +0.036 ns hold at fast with
placement parasitics, 25,337 cells and 55.2 % utilization (cells over the
core outside the SRAMs).

Not checked here: clock-pin slew, since the SDC sets no clock-path slew
limit (sign-off's own clock checks, typical clock-pin slew within 150 ps and
port registers near the mean, passed on run 041).
