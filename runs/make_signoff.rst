make signoff from a clean checkout
==================================

Release run of release 1.4 (commit d7ac80b)
-------------------------------------------

``make signoff RELEASE=1 THREADS=12`` ran in a fresh clone of commit
d7ac80b (release 1.4) under ``/var/cache``, with an empty ``build/``
folder and an empty ``HOME``. It synthesized both levels from the
sources, took the tile to GDS with its views and the block to GDS, ran
the sign-off command with its release bars on ``signoff/iso_tile.toml``
and then on ``signoff/iso_top.toml``, without ``--record``, and then
``make checks``. It took 70 minutes 15 seconds, beside CI in its first
twelve minutes and ``make handoff`` while the tile was signed off, and
ended with exit 0:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PIN MATCH PASS
   VT MIX PASS
   CLOCK REPORT PASS at SS
   CLOCK REPORT PASS at FF
   FLAT TIMING PASS at SS in func mode
   FLAT TIMING PASS at FF in func mode
   FLAT TIMING PASS at SS in shift mode
   FLAT TIMING PASS at FF in shift mode
   SCAN CHAINS PASS: 8 block chains
   SCAN PASS: 8 chains shifted 13641 cycles
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   WORST PATHS PASS

The scan enable rule, both lock-step targets, ``make depth20``, ``make
repairs-before`` and the power record passed as well. Their expected
failures (the bad ``scan_en`` change in both benches, the broken merge
enable, and both repairs' cases on release 1.3's RTL) failed as they
must. The clone lies outside the folder that holds the locked files, so
the lock check had nothing to compare there. It passed in the working
checkout's runs (tile_signoff_9 and top_signoff_9, ``PASS lock 3 of 3``).

Both routed DEFs are those of runs tile_final_9 and top_final_9 byte for
byte, and every recorded figure matched (record 18 of 18 at each level):

==============================  ====================  ====================
Figure                          iso_tile              iso_top
==============================  ====================  ====================
setup slack (SS)                +45.2 ps              +195.3 ps
hold slack (FF)                 +6.7 ps               +9.4 ps
power on the workload (TT)      4.786 mW              80.68 mW
cell area                       5,316.3 um2           859.8 um2
wire length                     302,199 um            56,089 um
==============================  ====================  ====================

Release run of release 1.3 (commit e6e1f4f)
-------------------------------------------

``make signoff RELEASE=1 THREADS=14`` ran in a fresh clone of commit
e6e1f4f (release 1.3) in the workspace, on a newly installed machine, with an empty ``build/`` folder
and an empty ``HOME``. It synthesized both levels of release 1.2, took the
tile to GDS with its views and the block to GDS, checked both routed DEFs
against ``eco/release_1.2.fingerprint`` (every section passed), applied
the ECO to the tile, wrote the ECO'd tile's views and merged it into the
top's GDS, synthesized the patched copy, ran the sign-off command with its
release bars on ``signoff/iso_tile_eco.toml`` and then on
``signoff/iso_top_eco.toml``, without ``--record``, and then ``make
checks-eco``. It took 67 minutes 2 seconds, beside CI in its first ten
minutes and ``make handoff`` while the tile was signed off, and ended
with exit 0:

.. code-block:: text

   FINGERPRINT PASS build/flow_tile/results/asap7/iso_tile/base/6_final.def build/flow_top/results/asap7/iso_top/base/6_final.def
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_tile-eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_top-eco: 32 passed; not applicable: antenna, rebuilt
   PIN MATCH PASS
   VT MIX PASS
   info u_capture/drop_seen$_DFFE_PP_ in 16 tiles: 165.3 to 166.0 from the tile pin
   info u_capture/dropped$_DFFE_PP_ in 16 tiles: 165.6 to 166.3 from the tile pin
   CLOCK REPORT PASS at SS
   CLOCK REPORT PASS at FF
   FLAT TIMING PASS at SS in func mode
   FLAT TIMING PASS at FF in func mode
   FLAT TIMING PASS at SS in shift mode
   FLAT TIMING PASS at FF in shift mode
   SCAN CHAINS PASS: 8 block chains
   SCAN PASS: 8 chains shifted 13657 cycles
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   WORST PATHS PASS
   FINGERPRINT PASS build/flow_top/results/asap7/iso_top/eco/6_final.def
   MASK CHANGES PASS
   EXIT 0

The scan enable rule, both lock-steps and their fault runs (release 1.2
against 1.0, and release 1.3 against 1.2 with the predicted flags) and the
power record passed as well; the ``BENCH FAIL`` lines in the log are those
of the two lock-step fault runs, which must fail. The tile's and the top's
figures equal those of runs tile_eco_signoff_1 and top_eco_signoff_1, as
the record check shows. With SIGNOFF PASS at both levels under the release
bars, every project check passing and ``signoff/pending`` empty, release
1.3 is signed off at this commit.

Two earlier starts of this run, on states of this change that did not
land, stopped. The first failed the fingerprint of release 1.2's top
(``FAIL iso_top COMPONENTS 47106 items, 45279 recorded``): ``make
signoff`` had built the top before the tile's routed views, so the top
was placed on the placed tile's views. The tile matched in every section.
``make signoff`` now builds ``tile-views`` before the top, as release 1.2
did. The second stopped at the ECO'd tile's views, whose extraction reads
the patched copy's design file before anything had made the copy (``there
is no file build/eco/src/designs/iso_tile.json``). The views now depend on
the copy. Both show the fingerprint doing its job: a build that is not
release 1.2 never reaches the ECO.

Release run of release 1.2 (commit cf94a97)
-------------------------------------------

``make signoff RELEASE=1 THREADS=14`` ran in a fresh clone of commit
cf94a97 (release 1.2) in the workspace, with an empty ``build/`` folder
and an empty ``HOME``. It synthesized both levels, took the tile to GDS
with its spare groups and its views at 8 layout threads, took the block
to GDS, ran the sign-off command with its release bars on the tile and
then on the top, without ``--record``, so that every figure was compared
with ``runs/signoff.csv``, and then the project's checks. It took
122 minutes 52 seconds, beside CI and ``make handoff`` in its first
20 minutes, and ended with exit 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PIN MATCH PASS
   VT MIX PASS
   CLOCK REPORT PASS at SS
   CLOCK REPORT PASS at FF
   FLAT TIMING PASS at SS in func mode
   FLAT TIMING PASS at FF in func mode
   FLAT TIMING PASS at SS in shift mode
   FLAT TIMING PASS at FF in shift mode
   SCAN CHAINS PASS: 8 block chains
   SCAN PASS: 8 chains shifted 13641 cycles
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   WORST PATHS PASS
   EXIT 0 after 7372 s

The clean build gave the same synthesized netlists and final DEFs as the
build that runs tile_signoff_8 and top_signoff_7 judged (equal once date
lines are left out), so the trial ECO, made on that build's tile, applies
to the release's tile as it stands. Every figure of the README's table
came out the same:

==============================  ====================  ====================
Figure                          README                Release run
==============================  ====================  ====================
tile setup SS / hold FF         +43.9 / +7.6 ps       +43.9 / +7.6 ps
top setup SS / hold FF          +169.6 / +8.3 ps      +169.6 / +8.3 ps
IR drop, tile / top             0.30% / 1.47%         0.30% / 1.47%
power, tile / block             4.61 / 77.9 mW        4.61 / 77.9 mW
tile utilization                53.31%                53.31%
tile pin to flop, SS            157.3 to 183.3 ps     157.3 to 183.3 ps
block insertion, SS             464.1 to 492.8 ps     464.1 to 492.8 ps
models against flat timing      3.8 / 2.8 ps          3.8 / 2.8 ps
mutants, top / tile             86.7%, 80% / 100%,    86.7%, 80% / 100%,
                                90%                   90%
==============================  ====================  ====================

With SIGNOFF PASS at both levels under the release bars, every project
check passing and ``signoff/pending`` empty, release 1.2 is signed off at
this commit. ``scan-en-rule`` saw both benches stopped by the bad
``scan_en`` change, ``lockstep`` found no output difference, and
``lockstep-fault`` saw its broken copy fail. Both reports give
``"release": true``. ``make handoff`` ran in the same clone (run record "Hand-off
views from a clean checkout", release 1.2), and CI (``.ci/run``) passed on
a clean clone of the same commit with an empty ``HOME`` in 18 minutes 24
seconds, beside the release run.

An earlier start of the release run, at commit ced24b4, was stopped after
the tile's sign-off run had begun, when the hand-off views of that commit failed
their constraint checks on the spare flops' tied clock pins. Commit
cf94a97 mends only the list of accepted timer lines, which ``make
signoff`` does not read.

Release run of release 1.1 (commit d187548)
-------------------------------------------

``make signoff RELEASE=1 THREADS=14`` ran in a fresh clone of commit
d187548 (release 1.1), with an empty ``build/`` folder and an empty
``HOME``. It synthesized both levels, took the tile to GDS and its views at
8 layout threads, took the block to GDS, ran the sign-off command with its
release bars on the tile and then on the top, without ``--record``, so
that every figure was compared with ``runs/signoff.csv``, and then the
project's checks, now with ``scan-en-rule``, ``lockstep``,
``lockstep-fault`` and ``power-record`` among them. It took 74 minutes 2
seconds and ended with exit 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PIN MATCH PASS
   VT MIX PASS
   CLOCK REPORT PASS at SS
   CLOCK REPORT PASS at FF
   FLAT TIMING PASS at SS in func mode
   FLAT TIMING PASS at FF in func mode
   FLAT TIMING PASS at SS in shift mode
   FLAT TIMING PASS at FF in shift mode
   SCAN CHAINS PASS: 8 block chains
   SCAN PASS: 8 chains shifted 13641 cycles
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   WORST PATHS PASS
   EXIT 0 after 4442 s

``scan-en-rule`` passed (both benches stopped by the bad ``scan_en``
change), ``lockstep`` compared the thirteen cases and six random-start
runs with no difference, ``lockstep-fault`` saw its broken copy fail, and
``power-record`` read the tile's power table to 4.756 mW. Both reports give
``"release": true``, and the top's bench counted the twelve locked cases
alone, as the release bars require. The clean build gave the same
synthesized netlists and final DEFs as the build that runs tile_signoff_7
and top_signoff_6 judged (equal once date lines are left out), and every
figure of the README's table came out the same:

==============================  ====================  ====================
Figure                          README                Release run
==============================  ====================  ====================
tile setup SS / hold FF         +31.2 / +7.6 ps       +31.2 / +7.6 ps
top setup SS / hold FF          +190.2 / +6.1 ps      +190.2 / +6.1 ps
IR drop, tile / top             0.28% / 1.40%         0.28% / 1.40%
power, tile / block             4.76 / 80.1 mW        4.76 / 80.1 mW
tile utilization                53.56%                53.56%
tile pin to flop, SS            157.6 to 183.9 ps     157.6 to 183.9 ps
block insertion, SS             464.3 to 493.4 ps     464.3 to 493.4 ps
models against flat timing      3.9 / 3.2 ps          3.9 / 3.2 ps
mutants, top / tile             86.7%, 80% / 100%,    86.7%, 80% / 100%,
                                90%                   90%
==============================  ====================  ====================

With SIGNOFF PASS at both levels under the release bars, every project
check passing and ``signoff/pending`` empty, release 1.1 is signed off at
this commit. CI (``.ci/run``) passed on a clean clone of the same commit
with an empty ``HOME`` in 10 minutes 25 seconds, beside the first 10
minutes of an earlier start of the release run. That start ran in a clone
outside the workspace, where the sign-off command found no lock folder and
gave the lock check N/A. It was stopped after the tile's SIGNOFF PASS and
run again from a clone in the workspace, so that the lock check ran, which
is the run above.

Release run of release 1.0 (commit 3e1164d)
-------------------------------------------

``make signoff RELEASE=1 THREADS=14`` ran in a fresh clone of commit
3e1164d (release 1.0), with an empty ``build/`` folder and an empty
``HOME``. It synthesized both levels, took the tile to GDS and its views at
8 layout threads, took the block to GDS, ran the sign-off command with its
release bars (``--release``, under which nothing may be open) on the tile
and then on the top, without ``--record``, so that every figure was compared
with ``runs/signoff.csv``, and then the project's checks. It took 80
minutes 22 seconds and ended with exit 0:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PIN MATCH PASS
   VT MIX PASS
   CLOCK REPORT PASS at SS
   CLOCK REPORT PASS at FF
   FLAT TIMING PASS at SS in func mode
   FLAT TIMING PASS at FF in func mode
   FLAT TIMING PASS at SS in shift mode
   FLAT TIMING PASS at FF in shift mode
   SCAN CHAINS PASS: 8 block chains
   SCAN PASS: 8 chains shifted 13641 cycles
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   XCHECK PASS: r5_reset_short, outputs known from cycle 2
   WORST PATHS PASS

Both reports give ``"release": true``. The clean build gave the same
synthesized netlists and final DEFs as the build that runs tile_signoff_6
and top_signoff_5 judged (equal once date lines are left out), and every
figure of the README's table came out the same:

==============================  ====================  ====================
Figure                          README                Release run
==============================  ====================  ====================
tile setup SS / hold FF         +47.3 / +6.8 ps       +47.3 / +6.8 ps
top setup SS / hold FF          +200.9 / +9.5 ps      +200.9 / +9.5 ps
IR drop, tile / top             0.39% / 1.44%         0.39% / 1.44%
power, tile / block             7.20 / 119.1 mW       7.20 / 119.1 mW
tile utilization                53.79%                53.79%
tile pin to flop, SS            158.9 to 178.5 ps     158.9 to 178.5 ps
block insertion, SS             466.1 to 488.4 ps     466.1 to 488.4 ps
models against flat timing      4.8 / 3.9 ps          4.8 / 3.9 ps
mutants, top / tile             86.7%, 85% / 96.7%,   86.7%, 85% / 96.7%,
                                85%                   85%
==============================  ====================  ====================

With SIGNOFF PASS at both levels under the release bars, every project check
passing and ``signoff/pending`` empty, the design is signed off at this
commit. The run shared the machine with a CI run for its first 11 minutes.

Second full pass (commit 05a7b0f)
---------------------------------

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
