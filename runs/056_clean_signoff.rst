make signoff from a clean checkout
==================================

``make signoff NUM_CORES=6 TOP_CORES=6 SIGNOFF_CORES=4`` on a fresh clone of
``22320a5`` (the former grid of run 054; no build folder), 17:01 to 23:27:
the first run of the whole target from a clean checkout to its end. It
printed "10 passed, 3 failed" and failed, as it should where a check fails.

.. table:: Steps of scripts/signoff_all.sh

   ==============  ======  ================================================
   Step            Result  Figures
   ==============  ======  ================================================
   slice_build     pass    slice to GDS with its ECO, views
   slice_signoff   pass    SIGNOFF PASS, setup +0.045 ns, hold +0.026 ns
   top_build       pass    top to GDS with its ECO
   top_signoff     FAIL    antenna failed on the pending row of run 054,
                           which this build did not need; IR 7.23% and
                           5.55%, setup -0.209 ns, clocks and electrical
                           open under their rows; DRC PASS (4.5 hours)
   xcheck          pass
   scan_slice      pass    4 chains
   scan_top        pass    20 chains
   clock_slice     pass
   clock_top       FAIL    slice pins 2.870 ns and registers 5.660 ns
                           against 2.4 and 5.1 ns (spread 0.015 ns)
   clock_slew      pass
   flat_timing     FAIL    setup -0.361 ns from cycle_count[21]
   layout_slice    pass
   layout_top      pass
   ==============  ======  ================================================

The same flow at 6 threads built a different top than run 054 (4 threads
for the place and route steps): no antenna miss, a clock tree tuned later.
The figures of a top build depend on its thread count, so the pending rows
of one build do not carry over to another. This run's DRC is the first
verdict on the top's layout: the decks passed.
