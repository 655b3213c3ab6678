Antenna diodes at macro pins, and the strict antenna check (run 067)
====================================================================

The kit's antenna rule limits the metal joined to a gate, summed over the
layers, to 200 times the gate area, and a diode or a driver protects the
gate only from the layer on which it joins the gate's net. Sign-off's
antenna check runs check_antennas on each level's routed wires: it sees
the gates and metal inside a slice not at all, since the slice's abstract
carries no antenna values, and of an SRAM only the pin metal that its
abstract states. The kit's antenna deck, run on a GDS, counts a diode or
driver anywhere on the finished net. Neither sees a gate inside a macro
whose net reaches a diode or driver only through a higher metal.

The check
---------

``make check-antenna LEVEL=...`` (``scripts/antenna_check.sh``) runs a
stricter copy of the kit's deck, ``libs.tech/klayout/tech/drc/rule_decks/
antenna.drc``, which it writes at run time: each layer's metal counts only
while no diffusion of more than 0.16 um2 joins the gate through that layer
and those below it, and every net is judged against the limits without a
diode (Ant.b 200, Ant.d 20). It reads the level's GDS with the slices' and
SRAMs' metal and gates, fails when any rule has an item, when the deck
stops before its last rule or when its report lacks one of the 31 rule
categories (``scripts/antenna_report.py``), and names each fault's net from
the level's database and, inside a slice, from the slice's
(``scripts/antenna_names.py``). ``make signoff`` runs it on both levels.

``make check-antenna-bad`` builds a small layout (``tests/cases/antenna_bad/
make_bad.py``) of three ``sg13g2_inv_1`` gates, each with 60 um2 of Metal3
on its input: one without a diode, one with an ``sg13g2_antennanp`` joined
on Metal2 and one with the diode joined only through Metal4. The check
fails the first and the third at a ratio of 248.9 on Metal3 and passes the
second; the kit's own deck fails only the first.

Before
------

The slice of ``efba0a6`` (the flow of release 1.2), rebuilt here at 12
threads, has one fault::

   FAIL antenna at (793.88, 742.62) um: Ant.b_Metal3 ratio 213.3 against 200.0
   u_pair3/u_sram/u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist), nearest input A_DIN[2] (13.7 um) on u_pair3/u_sram/net10178

The top of release 1.2 was not rebuilt here. Its flow put a diode beside
every slice input pin and every gate that a slice drives before global
routing, but the global route's repair and the ECO split nets at those
pins afterwards, and a diode stays on one side of the split. On the base
database of the first top of this run (the new flow on the old slice),
28 slice pins and gates had no diode within 80 um, all on nets that the
global route's repair made: hold buffers on slice outputs
(``hold11269/A`` and others) and wire and slew buffers in front of slice
inputs (``u_slice0/cycle_count[17]`` behind ``wire11219``). A slice input
pin whose net reaches its diode and driver only through a higher metal
carries the slice's own wire from the pin to its first gate and the top's
wire into the pin.

Fix
---

``flow/lib/antenna.tcl`` (``cistus::macro_pin_diodes``) gives every input
pin of the named macros and every standard-cell input that one of their
outputs drives an ``sg13g2_antennanp`` of its own on the same net: a pin's
diode 8 um outside the macro edge nearest the pin, a gate's 2 um east of
it. Pins driven by a tie cell are left out. The top calls it for the slices
and the buffer SRAMs before global routing (``flow/cistus_flc/route.tcl``),
the slice for its SRAMs (``flow/cistus_slice/global_route.tcl``). Each ECO
calls it again after each of its repairs, adding only the diodes that are
missing, and stops when a pin is left without one.

In the first top, the pins of a slice stand about a micron apart, and
legalization put their diodes up to 28 um from the pins: with a reach of
20 um the ECO added 219 diodes in its main section and another 171 and
168 in its first two extracted rounds. The top's ECO now counts a diode within 40 um
and fails a pin with none within 80 um (``c214172``); the first top was
stopped in its ECO.

Results (run 067)
-----------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=6`` of ``c214172`` in a clean
clone, with the slice's build folder of ``36c2851`` copied in (the slice's
flow is the same in both; its stages were current by content, so the
slice step took 3 minutes); 128 minutes, 14 of 16 steps pass.

- Diodes: the slice 336 before global routing and 2 in its ECO, beside 78
  of repair_antennas; the top 966 before global routing and 41, 17 and 17
  in its ECO's main section and first two extracted rounds, beside 153 of
  repair_antennas (1,194 in all).
- Strict antenna check: the slice passes (0 items, 5 minutes). The top
  fails at one site (17 minutes)::

     FAIL antenna at (3698.53, 749.46) um: Ant.b_Metal4 ratio 200.1 against 200.0
     u_slice2/input3728 (sg13g2_buf_1) inputs A=cfg_channel_enable[3]; port u_slice2/cfg_channel_enable[3] (top net net11224)

  The slice's own wire from its Metal4 pin down to the buffer takes 126
  (Metal2 103, Metal3 22) and the top's Metal4 into the pin 74. The pin's
  diode stands 10.7 um away, but it and the driver join the net only
  through Metal5. This is listed as a miss.
- Slice sign-off: SIGNOFF PASS (29, and ``--release`` PASS with 30, also run
  again with this run's rows in ``signoff/pending``); setup
  +0.078 ns at slow, hold +0.147 ns at slow and +0.037 ns at fast; 54.1 mW;
  IR 0.51 mV (VDD); DRC clean in 838 s; 28,670 cells, 53.4% utilization.
- Top sign-off: SIGNOFF PASS (30, and ``--release`` PASS with 31); setup +0.040 ns at slow
  (``u_packetizer.packet_count[5]`` to ``idle_due``), hold +0.122 ns at
  slow and +0.020 ns at fast; 253.0 mW; IR 4.88 mV VSS (0.41%) and
  4.29 mV VDD (0.36%); DRC clean in 1,163 s; 19,134 cells, 133,814 in all.
- Own checks: xcheck, scan (4 and 20 chains), clock reports (slice pins
  2.395 ns mean, 0.016 ns apart; registers 5.123 ns; flat skew 0.470 ns),
  clock slew, layout checks and the combined drop (4.42 mV worst, 18.4% of
  its limit) pass. Flat timing fails hold at fast by 0.014 ns, from the
  input ``stream_ready`` to ``u_stream_out.transfer_seen`` and by 0.008 ns
  to ``u_stream_out.skid_count[0]``, in both modes: the port is timed from
  the flat mean clock arrival (2.053 ns), earlier than the top's own mean,
  and the flow repairs only the scan inputs for hold against it. The top's
  own sign-off reads no hold miss. Setup is met (+0.040 ns).

- ``make handoff`` on these databases passes: each written SDC gives the
  project's slacks within 1 ps (top ``func`` setup +0.040 ns, hold
  +0.122 ns at slow), and neither abstract carries antenna values.

Both misses stand in ``signoff/pending``, beside a ``tool:`` row for each
level, since sign-off's antenna check cannot judge a fault across or inside
a macro. A new top build would take about two hours with its sign-off and
checks.
