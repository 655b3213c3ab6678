Integration notes
=================

cistus-FLC reaches the chip as one hard block, ``cistus_flc``. It holds four
placements of the hardened slice ``cistus_slice`` and the two SRAMs of its
packet buffer, 18 RM_IHPSG13_2P_256x32_c2_bm_bist in all. The chip
instantiates only ``cistus_flc``, and the slice's views come along for the
chip's own timing of the hierarchy. What the ports and registers do, and what
a reset does, is in the `interface`_ document.

Both levels pass sign-off in run 067, a ``make signoff`` of commit
``c214172``: the sign-offs of the slice and the top and their release runs
say SIGNOFF PASS. Two of the project's own checks fail, each by a small
margin, and stand in ``signoff/pending``: the strict antenna check at one
slice pin of the top (see `Antennas`_), and flat timing, which misses hold
at fast by 0.014 ns at the input ``stream_ready`` (see `Port budgets`_). Run 067
gives every macro pin an antenna diode of its own (``runs/067_antenna_diodes.rst``),
with the RTL, outline, pins, port budgets and supply taps of release 1.2.
Layout, timing and IR figures below come from the routed databases of run
067 unless another run is named.

Outline
-------

The top is 5,920.32 x 1,175.58 um with its origin at the lower left corner.
Signals inside it use Metal1 to TopMetal1, and TopMetal2 carries only the
supply. The abstract obstructs every layer over the whole block, so the chip
routes nothing over it.

.. table:: Macros inside the top (lower left corners)

   ==========================================  ====================  ======
   Instance                                    Location (um)         Orient
   ==========================================  ====================  ======
   ``u_slice0`` to ``u_slice3``                x 23.04 + 1,473.6 s,  R0
                                               y 30.24
   ``u_packet_buffer.u_sram_low.u_macro``      1,879.68, 1,034.83    R0
   ``u_packet_buffer.u_sram_high.u_macro``     3,330.24, 1,034.83    R0
   ==========================================  ====================  ======

The slice is 1,453.44 x 869.40 um. It routes on Metal1 to Metal5 and has its
supply pins on TopMetal1, which its abstract leaves free, so that the
parent's TopMetal1 straps meet the pins at the slice's edges.

Pins
----

The top's floorplan script (``flow/cistus_flc/floorplan.tcl``) places every
pin by query, and the positions below are read from the routed database. No
pin is on the east edge. Every pin is 0.2 x 0.8 um.

.. table:: ``cistus_flc`` pins by edge

   ======  ========================================  ===================  =============
   Edge    Ports                                     Position (um)        Layer
   ======  ========================================  ===================  =============
   south   ``cmp_fail[c]`` and ``cmp_mask[c]`` at    c 0 to 7: x 731.04   Metal2 (fail),
           the same x, channels 8s to 8s+7 under     to 740.16, and       Metal4 (mask)
           slice s                                   1,473.6 further on
                                                     for each slice
   south   ``cycle_valid``, ``cycle_count``          x 2,950.56 to        Metal2 and
           between slices 1 and 2                    2,969.28             Metal4
   north   ``stream_valid``, ``stream_ready``,       x 2,583.36 to        Metal2 and
           ``stream_data``, in the gap between the   3,307.68             Metal4
           buffer SRAMs
   west    ``clk``, ``rst_n``, ``pclk``,             y 929.88 to          Metal3
           ``presetn``, ``test_mode``, ``scan_en``,  1,141.56, one pin
           ``apb_sel``, ``apb_enable``,              every 1.68 in this
           ``apb_write``, ``apb_addr``,              order
           ``apb_wdata``, ``apb_rdata``,
           ``apb_ready``, ``apb_slverr``,
           ``scan_in``, ``scan_out``
   ======  ========================================  ===================  =============

Buses run from bit 0 upwards in x or y. The slice has all its pins in the
two 40 um gaps between its SRAMs: compare inputs and cycle count at the
south edge (x 708.00 to 744.48), and the record interface, configuration,
clock, reset and scan at the north edge (x 708.00 to 744.96).

Port budgets
------------

Delays outside the block count from the mean arrival of the clock at the
block's registers, 5.1 ns after the ``clk`` pin at slow (see `Clocks`_), and
every budget assumes that the register outside is clocked at that same mean
arrival. The minimum delay outside is 0 ns on every timed port, so an input
never changes before that arrival. The constraints drive each input from an
``sg13g2_buf_4`` and load each output with 10 fF, the stream with 20 fF.

.. table:: Budgets outside the block in ``func``

   =================================  ====  =====  ========  ======================================
   Ports                              Dir   Clock  Outside   Assumed outside
   =================================  ====  =====  ========  ======================================
   ``cmp_fail``, ``cmp_mask``,        in    clk    3.3 ns    adjacent formatter registers, their
   ``cycle_valid``, ``cycle_count``                          clock-to-output and a short wire
   ``stream_valid``, ``stream_data``  out   clk    3.65 ns   wire across the die to the link
                                                             block's register and its setup
   ``stream_ready``                   in    clk    3.65 ns   the link block's register and the
                                                             same wire back
   ``apb_*``                          both  pclk   8 ns      the APB master in the ``pclk`` domain
   ``scan_in``, ``scan_out`` 0 to 18  both  clk    1.825 ns  a quarter of the period
   ``scan_in``, ``scan_out`` 19       both  pclk   5 ns      a quarter of the period
   ``scan_en``                        in    clk    1.825 ns  five periods to settle (see `Scan`_)
   ``test_mode``                      in    none   static    low in operation
   ``rst_n``, ``presetn``             in    none   none      asynchronous (see `Resets`_)
   =================================  ====  =====  ========  ======================================

Flat timing of run 067 (``make flat-timing``, both levels' netlists and
SPEF) reads hold -0.014 ns at fast from ``stream_ready`` to
``u_stream_out.transfer_seen`` (-0.008 ns to ``u_stream_out.skid_count[0]``):
timed from the flat mean arrival (2.053 ns at fast) with no delay outside,
the input arrives 0.014 ns too early. The top's own sign-off, which times
the port from the top's mean, reads no miss. A link register whose output
changes 0.014 ns or more after that mean arrival at fast meets it.

Inside, an input with 3.3 ns outside has 3.78 ns to its register after the
220 ps of setup uncertainty, and the stream has 3.43 ns from the clock to its
pin. In ``shift`` every port has 10 ns outside at the 40 ns period.

Clocks
------

``clk`` runs at 137 MHz (7.299 ns) and ``pclk`` at 50 MHz (20 ns). They are
asynchronous, and every crossing inside the block is synchronized. In
``shift`` both run at 25 MHz.

The clock reaches every register 5.1 ns after the ``clk`` pin (mean, at
slow), which is the insertion that the formatters are built to. The chip
builds the formatters' clock, and that of the link block's stream register,
to the same mean arrival, which the budgets above assume. Inside, the top delivers the clock to each slice's ``clk``
pin at 2.4 ns and the slice's own tree adds 2.7 ns.

.. table:: Clock insertion at slow

   ====================================  ===========================  =========================  ======
   Figure                                Target                       Measured                   Run
   ====================================  ===========================  =========================  ======
   top ``clk`` pin to every register     5.1 ns within 0.1 ns         5.123 ns                   067
   top ``clk`` pin to the slice pins     2.4 ns within 0.1 ns,        2.395 ns mean (2.397,      067
                                         pins within 0.05 ns          2.403, 2.393, 2.387)
   slice ``clk`` pin to its registers    2.7 ns within 0.1 ns         2.731 ns                   067
   skew among all registers, flat        at most 0.8 ns               0.470 ns                   067
   ====================================  ===========================  =========================  ======

Every figure meets its target. The slice pins lie 0.016 ns apart, because
the top's ECO trims them on its own extraction by resizing the cells of the
delay chains in front of each pin. The buffer SRAMs' clock pins are clocked
up to 0.6 ns ahead of the registers around them, outside these figures.
``pclk`` has no insertion target, and the timing model of run 067 gives 0.66
to 0.69 ns at slow.

Supply
------

The block has one supply and one ground, VDD and VSS, with no supply ports
of its own in the netlist. Both come in on TopMetal2 at six taps a rail,
three on the north edge and three on the south edge, where the chip's core
rails come down from the pad ring. Each tap is a TopMetal2 shape 16 um wide
that runs from the die edge across its rail's outermost strap, and the taps
are the supply pins of the abstract. VDD taps are centred 20 um west and VSS
taps 20 um east of a sixth, a half and five sixths of the die's width.

.. table:: Supply taps (TopMetal2, 16 um wide, each reaching the die edge)

   =====  ====  ===============================================  ===================
   Edge   Rail  Tap x (um)                                       Tap y (um)
   =====  ====  ===============================================  ===================
   south  VDD   958.7-974.7, 2,932.2-2,948.2, 4,905.6-4,921.6    0 to 42.0
   south  VSS   998.7-1,014.7, 2,972.2-2,988.2, 4,945.6-4,961.6  0 to 20.0
   north  VDD   958.7-974.7, 2,932.2-2,948.2, 4,905.6-4,921.6    1,155.5 to 1,175.58
   north  VSS   998.7-1,014.7, 2,972.2-2,988.2, 4,945.6-4,961.6  1,133.5 to 1,175.58
   =====  ====  ===============================================  ===================

The taps sit on 19 TopMetal2 pairs, VSS and VDD 6 um apart and a pair every
62.75 um, that run the length of the die and carry the current along it. On
the south edge the VSS strap (y 4 to 20 um) lies outside the VDD strap (y 26
to 42 um), and on the north edge the VDD strap (y 1,155.5 to 1,171.5 um)
outside the VSS strap (y 1,133.5 to 1,149.5 um). Each tap of the inner rail
passes the outer strap through a gap that keeps 5 um on either side of the
tap, so every tap meets the die edge with no other net between it and the
edge. The pairs meet the top's 10 um TopMetal1 straps, and the slices'
TopMetal1 supply pins beneath, by TopVia2 wherever they cross. Metal5 straps
reach the buffer SRAMs, and inside each slice Metal5 and TopMetal1 straps
reach its rows and SRAMs (see the specification, Power grid). Sign-off feeds
each tap as an ideal source 2 um inside the die edge.

Chip straps that meet the taps keep 5 um from any parallel TopMetal2 line
where either is wider than 5 um and they run side by side for more than
50 um. The static drop is held to 2% a rail at 1.25 times the virus
workload's power, which is 1.6% at that power, shared as 0.8% a level. Fed at
the taps, run 067's top reads 0.36% (4.29 mV, VDD) and 0.41% (4.88 mV, VSS)
at 253 mW, and the slice 0.04% (0.51 mV) at 54.1 mW. Added at each slice's
supply pins and scaled by 1.25, the two levels' drops reach 4.42 mV (0.37%)
at worst, at ``u_slice1`` on VSS, against the 24 mV of the limit (``make
ir-combined``). The drop from the pad ring to the taps is the chip's and is
not included.

Antennas
--------

Neither abstract carries antenna values, so a chip's ``check_antennas``
sees no gate behind an input pin of ``cistus_flc`` and no wire inside it,
and the kit's antenna rule counts a diode or driver only from the metal
that joins it to the gate. Inside the block every input pin of the slices
and buffer SRAMs, and every gate that they drive, has an
``sg13g2_antennanp`` of its own on the same net (``flow/lib/antenna.tcl``),
and the slice gives its SRAMs the same. The flow gives the block's
own input pins no diode of their own: the chip gives each input pin of ``cistus_flc`` a diode
beside it, joined on the pin's layer or below, and each gate that an
output drives a diode beside the gate.

``make check-antenna`` judges each level's GDS, the macros' metal and gates
included. On run 067 the slice passes, and the top fails at one site,
``u_slice2/cfg_channel_enable[3]``: a Metal4 slice pin whose diode and
driver join its net only through Metal5, at a ratio of 200.1 against 200
(``signoff/pending``).

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, assert asynchronously and are released inside the block by
two-flop synchronizers, so they need no timing against the clocks in
``func``. Either may be applied alone. Each must stay low for
at least 80 ns (four ``pclk`` periods) with both clocks running, because the
other domain must see it through its own synchronizer and clear its half of
the APB handshake. The `interface`_ document gives what each reset does to a
transfer in flight.

In ``test_mode`` the synchronizers are bypassed, and each reset port acts
directly and asynchronously on every register of its domain. The tester
therefore holds both high during shift and capture.

Scan
----

The block has 20 scan chains without compression. Each chain holds registers
of one clock only, so there are no lockup latches. The registers of the two
reset synchronizers (four flops) are the only ones off the chains. The SRAMs
are not tested through scan, and their BIST ports are tied off inside.

.. table:: Scan chains (``make scan-check-top``, run 067 database)

   ==========  ==============================  =====  ======================  ==============
   Chains      Ports                           Clock  Registers               Length
   ==========  ==============================  =====  ======================  ==============
   0 to 15     ``scan_in[4s+j]``,              clk    slice s chain j         869 for j even,
               ``scan_out[4s+j]``                                             870 for j odd
   16 to 18    ``scan_in``, ``scan_out``       clk    the top's ``clk``       979 each
               16 to 18                               registers
   19          ``scan_in[19]``,                pclk   the top's ``pclk``      85
               ``scan_out[19]``                       registers
   ==========  ==============================  =====  ======================  ==============

A chain shifts on the rising edge of its clock, and none inverts: a bit that
enters ``scan_in`` appears on ``scan_out`` after as many shifts as the chain
is long. Each ``scan_out`` leaves through an AND with ``scan_en``, so all
twenty stay low in operation.

A test runs as follows:

1. ``test_mode`` goes high before the first shift and stays high for the
   whole test. ``rst_n`` and ``presetn`` stay high.
2. With ``scan_en`` high, ``clk`` and ``pclk`` shift together at 25 MHz.
   ``scan_en`` opens every clock gate and turns the SRAM ports off.
3. ``scan_en`` falls, the capture edge comes, and ``scan_en`` rises again,
   each change under the rule below.
4. The next shift unloads the captured state and loads the next pattern.
5. After the test, both resets are applied with ``test_mode`` low before
   operation starts.

Capture runs at the shift rate. The signed-off modes are ``func`` and
``shift``, and a capture at speed has not been analysed.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``scan_en`` reaches every scan flop and clock gate across the die, so it is
not asked to settle in one period. The top's flow constraints
(``flow/cistus_flc/flow.sdc``) give it the scan inputs' budget of 1.825 ns
after the mean clock arrival and a multicycle path:

.. code-block:: tcl

   set_multicycle_path -setup 5 -from [get_ports scan_en]
   set_multicycle_path -hold 4 -from [get_ports scan_en]

A change launched by edge L must therefore reach every register by edge L+5,
36.495 ns later. The hold line moves the hold check four periods back, from
edge L+4 to edge L, so the only hold requirement is that edge L itself still
sees the old value. Without it the flow would have to keep the old value at
every register through edge L+4. Edges L+1 to L+4 may see either value, and
registers may disagree among themselves. Since the change may come as late
as 1.825 ns after edge L, the tester's rule, in the timing reference of the
port budgets, is:

- ``scan_en`` changes after the last edge that must see its old value, not
  before or with it.
- It changes at least 5 x 7.299 - 1.825 = 34.67 ns before the first edge that
  must see the new value.
- No shift or capture edge that the test counts on lies between the two.

At the 40 ns shift period, ``scan_en`` thus changes within 5.33 ns after an
edge, and the next edge is the first to see the new value. At slow the
reference is 5.1 ns after the ``clk`` pin, so the change comes 5.1 to
10.43 ns after the edge at the pin. The rule applies to ``pclk`` edges in
the same way.

Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so only
the flow's own timing runs check these paths, and only at the ``clk``
registers: the flow leaves the ``pclk`` registers' enable out of its setup
checks, and the bound between the clocks drops their hold check.

The scan shift testbench keeps the rule itself. Before its flush it makes
one capture as above, with each change 1 ns after an edge, and it fails when
any of its own ``scan_en`` changes breaks the rule. ``make scan-check`` and
``make scan-check-top`` pass with it on the final databases of run 067, and
``make scan-check-bad`` and
``scan-check-top-bad`` show it failing with the changes moved to 20 ns after
an edge (too close to the next) and to the edge itself.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/cistus_slice`` and ``build/handoff/cistus_flc``
(``HANDOFF_DIR`` moves them), and prints the list of files it wrote. None of
them is committed.

.. table:: Hand-off files of each level

   ====================================  ==========================================================
   File                                  Content
   ====================================  ==========================================================
   ``LEVEL.gds``                         layout; the top's holds the slices and the SRAMs
   ``LEVEL.lef``                         abstract with the outline, signal and supply pins and the
                                         obstructions
   ``LEVEL_slow.lib``, ``_typ``,         timing model at 1.08 V and 125 C, 1.20 V and 25 C, and
   ``_fast``                             1.32 V and -40 C
   ``LEVEL.v``                           netlist after scan stitching and ECO, without fill cells;
                                         the top instantiates ``cistus_slice`` and the SRAM
   ``LEVEL_slow.spef``, ``_typ``,        parasitics of the level's own nets, as its sign-off run
   ``_fast``                             extracted them
   ``LEVEL_func.sdc``,                   constraints by mode with the port budgets resolved, for
   ``LEVEL_shift.sdc``                   any SDC reader; they source nothing
   ``LEVEL_func.source.sdc``,            the project's constraints of the same mode as sign-off
   ``LEVEL_shift.source.sdc``            read them, for reference only
   ====================================  ==========================================================

The target reads the final (ECO) database and GDS of each level and refuses
to write when they, or the project's SDC files, are not the ones that the
level's sign-off run judged (``HANDOFF_SLICE_SIGNOFF``,
``HANDOFF_TOP_SIGNOFF``). The slice's LEF, Liberty and netlist are those of
``make slice-views``. The top's are written by ``flow/lib/handoff_views.tcl``,
one OpenROAD session a corner, with that corner's SPEF and the slice's and
SRAMs' Liberty of the same corner, since with several corners loaded the fast
model gets the slow corner's delays. Any missing input, an SPEF that does not
match the database, or slice views other than those that the top's sign-off
read stops it with a message.

The models carry the clocks alone, with no driving cell and no case
analysis, so every port arc includes the block's own insertion, and the scan
and test arcs are in them too. They time the ports only. For a flat analysis
read each level's netlist and SPEF, the slice's once for each instance. The
kit has no SRAM view at -40 C, so the fast models use its SRAM view at -55 C.

Constraints
~~~~~~~~~~~

The project's SDC files count every port budget from the mean clock arrival
at the level's registers. A helper of the sign-off command measures that
arrival on the layout when the file is read, so these files (kept as
``LEVEL_MODE.source.sdc``) read only where that command is installed. The
hand-off therefore resolves them. For each level and mode,
``flow/lib/handoff_sdc.tcl`` reads the final database with the slow Liberty
and the sign-off run's slow SPEF in an OpenROAD session of its own, reads the
project's SDC as the flow does once the clock tree is built
(``::clock_tree_built`` set to 1), and writes it out again with OpenSTA's
``write_sdc``. The clocks are propagated in the written file, and every input
and output delay names the clock pin of the register nearest the mean arrival
as its ``-reference_pin``. For example, the top's compare inputs count their
3.3 ns from the clock at ``u_packetizer.g_counter[10].count[18]$_DFF_PN0_/CLK``. Because
that pin lies inside the block, the file times the level's netlist with its
SPEF, not the Liberty models.

Each written file is then read back in a fresh ``sta`` session on the
hand-off's netlist and slow SPEF, with nothing sourced. It must hold no
``source`` line, read without a warning, and give the worst setup and hold
slack of all paths, of the paths from the inputs and of the paths to the
outputs within 1 ps of the project's SDC on the database. Otherwise the target
fails. We time the project's SDC on the database and not on the netlist,
because on a netlist alone the helper cannot tell macros from registers. It
then counts the SRAM and slice clock pins into the mean (for ``clk`` at the
top, 5.161 ns against the 5.165 ns that sign-off measured in run 066b) and picks another
reference pin.

.. table:: Worst slack at slow, the same for both SDC files of a mode

   ================  ======  ==========  =========
   Level             Mode    Setup (ns)  Hold (ns)
   ================  ======  ==========  =========
   ``cistus_slice``  func    +0.078      +0.147
   ``cistus_slice``  shift   +26.273     +0.147
   ``cistus_flc``    func    +0.040      +0.122
   ``cistus_flc``    shift   +0.879      +0.122
   ================  ======  ==========  =========

``make handoff-bad`` shows the target refusing a missing sign-off run and the
run of another database. It also shows the SDC check refusing three broken
copies of the slice's written ``func`` file: the project's SDC itself, which
sources the helper, a copy without its reference pins, whose budgets then
count from the clock port, and a copy whose reference pins are not in the
netlist.

The current views come from the final databases of run 067, written by
``make handoff``. The top's views take the slice's from the top's own copy
(``build/cistus_flc/slice_views``), which its sign-off read.

.. _interface: interface.rst
.. _design review: design_review.rst
