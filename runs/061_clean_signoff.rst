make signoff of cbc86bc without a pull
======================================

``make signoff`` on a fresh clone of ``cbc86bc``, started at 09:10 with 12
threads a flow step and 6 for sign-off, and left alone to its end.
``cbc86bc`` has the build inputs of ``0151fb8`` (release 1.0) and adds only a
run record, so this run repeats run 060 without the two pulls that moved
run 060's clone.

Every sign-off figure of both levels equals run 060's (96 figures at the
top, the slice's views byte for byte), and so do the ECO's extraction
rounds. Top DRC took 886 s (846 s in run 060)::

   SIGNOFF OPEN cistus_flc (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

It ended at 11:22 (2 h 12 min) with every step passing, the own checks
with run 060's figures (flat timing +0.031 ns setup and +0.036 ns hold,
slice clock pins 0.049 ns apart, combined drop 3.92 mV)::

   14 passed, 0 failed
