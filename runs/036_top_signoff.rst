First sign-off of the routed top
================================

``signoff run signoff/cistus_flc.toml -D slice=build/flow_top2/views``
ran on the routed top of run 035 (6_final.odb and its GDS with the
slice's GDS merged). The slice had not posted its views, so ``slice``
points at views written in a scratch folder from the slice's routed
database of 08:53, one openroad session a corner, with its own SPEF. Their
abstract equals the one the top was placed with.

Setup misses come from four nets that the detailed router took through the
slices' open margins. The slice's abstract blocks every layer only over
its core (x 3.84 to 1449.6 um), so the 3.84 um strips at its west and east
edges stay free, and the router ran vertical detours of up to 1.5 mm
through them when the north band was crowded::

   fail setup/func/slow_1p08V_125C: -7.8007 ns (at least 0), u_slice2/rec_epoch[4] to
        g_queue[2].u_queue.entry_head[20]$_DFF_P_/D; 65 of 6531 endpoints miss, by 31.23 ns in all
   fail capacitance/func/slow_1p08V_125C: 21 pins over; worst _16618_/Y 900.8 fF (at most 300)

Net ``_00388_`` runs from ``_16618_`` at (3684, 903) to the head entry at
(3146, 888), both in the band, by way of x 4421.8 um down to y 135 um
inside slice 2. ``flow/cistus_flc/keepout.tcl`` now blocks those margins on
Metal1 to Metal5 (``cistus::block_macro_margins``), which takes effect
from the next floorplan. An ECO on this database with the same blockage
(``flow/cistus_flc/eco.tcl``, run 037) did not converge in detailed route
(534, 513, 525 violations) and was stopped.

The shift mode missed setup by 11.5 ns from ``rst_n`` to the pclk side's
synchronizer of the clk reset state, which the reset bypass connects in
shift. ``constraints/cistus_flc_shift.sdc`` gave ``rst_n`` a clk input delay
of 10 ns, under the 7 ns bound between the clocks. The raw resets are now
bounded as in operation (7 ns, no hold check).

Hold misses by 0.26 ns at slow at the buffer SRAMs' write data
(``u_packet_buffer.write_beat[12]`` to ``A_DIN[12]``), where the flow's own
repair, with estimated parasitics and 0.05 ns of margin, read +0.05 ns.

``lvs`` stops on the slice: no passing drc and lvs run of its own GDS was
found. Not checked by this record: whatever of drc, power, ir, gatesim and
the function checks had not finished at the time of writing.

With sign-off's extracted parasitics the clock arrives about 0.4 ns
earlier than the branches were tuned for on estimated wires
(``make clock-report LEVEL=cistus_flc``, slow corner):

.. table:: Clock, tuned (run 031, estimated) and extracted (run 036)

   ======================================  ===========  ===========  ============
   Figure                                  Run 031      Run 036      Target
   ======================================  ===========  ===========  ============
   Slice clock pins, mean                  2.302 ns     1.979 ns     2.4 +-0.1 ns
   Slice clock pins, spread                0.016 ns     0.048 ns     0.05 ns
   Top registers, mean                     5.160 ns     4.659 ns     5.1 +-0.1 ns
   Top registers, earliest to latest       4.72-5.53    4.16-5.15
   Buffer SRAM clock pins, from the mean   -0.38 ns     +0.07 ns     about -0.5 ns
   Flat skew, all registers                0.812 ns     0.988 ns     0.8 ns
   ======================================  ===========  ===========  ============

The estimate's clock wire resistance is too high for these long branches,
so each branch needs about 0.4 ns more delay at its head, and the SRAM
branch about 0.55 ns less than the registers' trunk. ``tune_branch`` should
then be driven from extracted figures (a global route and its parasitics)
rather than from placement estimates.

Gate simulation of the final netlist stops in every run at 178 ns with
``BENCH FAIL scan_out e0000 is not tied low``: the stitched chains drive
``scan_out[19:16]`` in operation, which the bench takes as tied low, so
the virus workload never ran on the netlist and power and ir had nothing
to judge. The run was stopped after 32 minutes with drc's extra rules
still running and no verdict. Passed before that: lock, design, size,
structure, antenna, placement, equiv, rtl, crossings, grid, routing,
parasitics and corners. The ``-D slice`` rerun of the timing group with the
corrected shift SDC (``build/flow_top2/so/shift_sdc``) passed sdc,
constrained and exceptions, and left the hold and func setup misses above
and two clock items (port skew 0.5001 ns against 0.5, clock-pin slew of
300 ps at typical on 16 ``read_beat`` registers).
