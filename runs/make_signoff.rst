make signoff from a clean checkout
==================================

``make signoff THREADS=8`` ran in a fresh clone of commit 05a7b0f, with an
empty ``build/`` folder and an empty ``HOME``. It synthesized both levels,
took the tile to GDS and its views, took the block to GDS, ran the sign-off
command on the tile and then on the top (8 threads each, without
``--record``, so that each run's figures were compared with
``runs/signoff.csv``), and then the project's checks. It took 110 minutes
53 seconds:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PIN MATCH PASS
   VT MIX PASS
   CLOCK REPORT PASS at SS
   CLOCK REPORT PASS at FF
   MISS g_tile[15].u_tile: 554 slacks compared, 500 untimed, worst setup difference +37.9 (scan_up_out[5]), hold +38.1 (scan_up_out[5])
   FLAT TIMING FAIL at SS: 32 misses
   MISS g_tile[15].u_tile: 554 slacks compared, 500 untimed, worst setup difference +27.1 (scan_up_out[5]), hold +27.3 (scan_up_out[5])
   FLAT TIMING FAIL at FF: 28 misses
   SCAN CHAINS PASS: 8 block chains
   SCAN PASS: 8 chains shifted 13641 cycles
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   XCHECK PASS: r5_reset_short, outputs known from cycle 2

The target ended with exit 2, from the flat-timing check alone. Both
levels give SIGNOFF PASS with the figures of runs tile_signoff_4 and
top_signoff_4 (setup +31.1 and +188.5 ps at SS, hold +6.4 and +6.9 ps at
FF), so the clean build reproduces the layouts that those runs judged. The
design is therefore not signed off: by the requirements' rule, that needs
one such run with SIGNOFF PASS at every level and every project check
passing, and the flat-timing check misses on the scan loop at the north end
(``signoff/pending``, ``runs/own_checks.rst``).
