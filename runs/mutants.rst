Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and needs 85% and 70% of them caught by the twelve
runs of the top testbench. The top's check draws over the whole block, so
each of its mutants sits in one instance. The tile's check draws over
``iso_tile`` alone, and each of its mutants sits in all sixteen tiles of the
top testbench.

========================== ===== ============ ============
Run                        Level All modules  Control
========================== ===== ============ ============
signoff_mut_top (first)    top   21 of 30     16 of 20
signoff_mut_top3           top   26 of 30     16 of 20
mut_top_before             top   26 of 30     16 of 20
mut_top                    top   26 of 30     17 of 20
mut_tile_before            tile  28 of 30     17 of 20
mut_tile                   tile  29 of 30     17 of 20
========================== ===== ============ ============

The runs named ``mut_*`` ran the mutant check alone (``signoff run ... --only
mutants``, each in its own ``build/`` folder of that name). The two
``_before`` runs took the frozen RTL, with tile 15's ``scan_dn_in`` tied low,
and the testbench and cases as they were. The top drew exactly the mutants of
the last whole run (top_signoff_4), and the tile left the same survivors as
tile_signoff_4, so that RTL change moved no mutant. mut_top and mut_tile took
the same RTL with the two new tests below. At the tile level one mutant of
each draw was proved equivalent and replaced. The first attempt at mut_tile
stopped while it built the bench, with no report and no message, and was run
again unchanged.

First draw
----------

Nine survivors of the first draw at the top were worked one by one. Five
were missing tests:

- a slot pair that fills the last capture place and drops its second object
  (tile 3), now in ``strips``
- a second waiting reply in tile 5 with an even value, now in ``r4_readback``
- a reset that starts one cycle late: the interface allowed two cycles before
  ``out_valid`` had to fall, while the design needs one. The interface now
  states the first edge after the low sample, and the bench holds it
- the eta sign bit of a candidate in tile 10, whose strip holds only positive
  eta. ``strips`` now opens every tile to the full eta range for two events,
  so that every tile sees objects of both signs
- the reply guard of the result chain (tile 6), exposed by reads that reach
  the tile while the empty header slot of a frame passes

The other four are survivors of the present draw and are argued below.

Present draws
-------------

Two survivors got a test. The other ten change nothing that a port can
show, for the reasons that follow the table.

===== ======= ============================================= =======================
Level Mutant  Change                                        Outcome
===== ======= ============================================= =======================
top   91      tile 2's reply buffer takes a third reply     caught, ``r4_readback``
tile  13      sorter cell ``network[2]``, lanes 0 and 1,    caught, ``ties``
              reads its first input's eta sign unflipped
top   17      link 1 deskew delay cleared while idle        not visible
top   24      tile 12 sorter cell ``network[5]``, lanes 14  not visible
              and 15, reads a positive phi as negative
top   27      bit 50 of tile 15's tied chain input set      not visible
top   29      tile 3's decision counter rests at 254        not visible
top   96      tile 9 window start loads in a reset or       not visible
              close cycle
top   97      tile 7 capture accepts in a reset cycle       not visible
top   106     tile 4 candidate sorter strobes not reset     not visible
tile  27      stage 7 adds without the valid bits           not visible
tile  96      close acts during reset                       not visible
tile  98      merge clears caught_up when it does not       not visible
              advance
tile  101     merge ends a pass on empty heads in the       not visible
              replay too
===== ======= ============================================= =======================

New tests
~~~~~~~~~

- Top 91 needs three reads of one tile inside one output frame. Only tiles 0
  and 5 had them. ``r4_readback`` now has a ninth event whose frame holds
  back three reads of tile 2, and reads tile 2's ``READ_DROPS`` at the end.
  The mutant keeps the third reply and sends one reply twice, and the run
  fails on the stray word.
- Tile 13 needs two tracks of one strip with equal phi and different eta
  that meet at that sorter cell, and a result that depends on their order.
  ``ties`` now has a fourth event in which tiles 10 and 5 (a positive and a
  negative strip) capture such a pair first and fourth, with two tracks of
  higher phi between them, and place it at the truncation cut of a 28-track
  window. The mutant swaps the pair, and the run fails on both tiles' sums.

Reasons
~~~~~~~

- Top 17. In IDLE the mutant clears ``delay_link1`` in every cycle, where the
  design keeps it until the next event starts. Every way into RUN loads both
  delays (0 from IDLE, the wait count from WAIT), and the deskewed object
  reaches the lane only in RUN, so the delay is never used while it differs.
- Top 24. The earlier reason, that the cell's inputs always enter empty, was
  wrong: the cell gets the two smallest of the ninth to twelfth captured
  tracks. They arrive in order, though. The sorted four of staging lanes 8
  to 11 pass unchanged to lanes 12 to 15, whose partners are known empty,
  and the next layer leaves the smallest in lane 14 and the second in lane
  15. The cell swaps only when lane 14 holds the greater key, which never
  happens, and the mutant can only lower that key. A Python copy of the
  network, run once on 300,000 random lists of 9 to 12 tracks and not kept,
  never set the swap either.
- Top 27. Tile 15's chain input is tied to zero with its valid low, so the
  mutant sets bit 50 of ``dn_out_data`` only while tile 15 sends nothing, and
  always with ``dn_out_valid`` low. The tiles below either replace the word
  or pass it on with valid low, and the formatter loads ``out_data`` with
  zero in every cycle in which it has no header, result or reply to send.
- Top 29. After a reset the decision counter stands at 255, where the design
  holds it. The mutant, which rests at 254, counts on through 0, so about 100
  cycles after the reset the decision bank loads once and the truncation
  count samples once. The bank reaches the chain only in the result slots of
  an event, and that event's close restarts the counter and reloads the bank
  at tau 98 to 100, before the result chain reads it from tau 103 on. The
  truncation flags are zero at the sample, since the reset cleared the
  window counts and no stream has run. After a close both count alike up to
  254.
- Top 96. The window start may now load in a cycle with a reset or a close
  if a stream word is valid there. No stream runs at a close, since a stream
  ends about 70 cycles after its own close and closes are at least 142
  apart. A stream word can meet only the first cycle of a reset, whose edge
  also clears ``started`` and every entry of the stages, so the value loaded
  is replaced at the next start before a valid entry reads it.
- Top 97. ``accept`` can differ only in the first cycle of a reset, while
  ``capturing`` is still set. It then drives the slot loads, whose valid
  bits the same edge clears (a slot's data is read only under its valid
  bit), and the drop strobes, whose counters the same reset clears.
- Top 106. A reset within four cycles after a close lets the candidate
  sorter's output register load during the reset, where the design keeps the
  previous candidates. The window chain reads them only while a stream runs,
  from tau 8 of an event, and the decision bank loads at tau 98 to 100, both
  after the next event's close has reloaded the register at tau 4.
- Tile 27. An invalid entry's sum is never taken by a valid one, so only a
  valid entry meeting an invalid stream word matters. That happens only
  after the stream's last word, when the stage sees position N + min(N, 2D)
  for a list of N tracks. For N up to 2D the whole list has been replayed,
  every list pointer stands past its list, and the word is the head of the
  south buffer beyond its list, which the exchange wrote as zero, so it adds
  a pT of 0. For N above 2D that position is the end of every window's
  range, since a window spans at most 2D positions from its start and a
  start in the replay lies at position N.
- Tile 96. The lane can bring the close code into a tile together with the
  reset bit, when the block's reset is first sampled at the edge where the
  event control issues a close. In every register that ``close`` drives the
  reset takes priority, except three: the first stage register of each
  sorter and the window chain's position counter. The next close reloads all
  three before they are read, because the sorters' later stages load from
  strobes that the reset clears, and the counter serves only windows started
  after that close.
- Tile 98. ``caught_up`` matters only in the merge's first pass, where every
  cycle advances until the pass ends, and at that edge the replay clears it
  or the merge stops. While the merge is idle it changes only the stream
  word sent with valid low, which the window chain ignores.
- Tile 101. The replay merges min(N, 2D) of the N tracks again, and its last
  word stops the merge, so no list head runs dry while the replay runs. The
  RTL's own check that some head is valid in every replay cycle held in all
  runs.

Release 1.1
-----------

Release 1.1 loads the stream position and track of each window stage only
with a valid word, so after a stream's last word both hold that word. The
top's draw then left one new survivor, control mutant 102, which holds
``stream_out_valid`` of stage 9 in tile 12 at 1. Stages 10 and 11 of that
tile then take a valid word in every cycle, and after the tail of the
stream it is the last word, repeated.

An entry at stage k meets stream position p + k, so every entry that
reaches stage 10 or 11 after the tail tests the last word again under the
mutant. For a window that starts in the first copy the last word is a
replay repeat, and the range test drops it. A window that starts in the
replay (s = N) takes it whenever the last track of the list lies in the
window and the cone. None of the twelve cases had such a list in tile 12.

New test
~~~~~~~~

``wrap_tail`` has six events. In each, tile 12 gets 1 to 4 candidates at
phi 480 to 511 or -512 to -475 and a list of 1 to 8 tracks (1, 2, 4, 6, 8
and 3 over the events), all of which lie on the other side of the wrap from
every candidate's lower window bound. Every window therefore starts in the
replay and ends with the track of highest phi, which is placed within 40 of
each candidate in phi and 1 to 11 in eta, inside the default cone. Tiles 0,
3, 6, 9 and 15 get the same arrangement with random sizes, so that the case
also covers this mutant in other tiles.

The mutant was applied in tile 12 alone by a module bound into the
testbench that forces that ``stream_out_valid`` to 1, built with the RTL
and the testbench as ``make bench-run`` builds them. The module was not
kept.

=========================== ============================================
Run                         Result
=========================== ============================================
``make bench-run``, RTL     BENCH PASS, 6 frames and 4 replies checked
                            in 1397 cycles
the same with the mutant    BENCH FAIL, 4 errors, first at cycle 316
=========================== ============================================

The first mismatch is tile 12's result in frame 0::

  MISMATCH cycle 316: frame 0 word 49: expected 70d202c68c2201ab, got 709202c68c220bad

The sum goes from 427 to 2989 and the isolation flag falls. The list holds
one track (pT 427), and each of the candidate's three entries adds it once
more at stage 10 and once more at stage 11. A candidate whose first entry
starts at s has no third entry, and in frame 2 its sum gains four times the
last pT (861 to 2941). Both agree with the injection rule of the
specification (section Window chain). The lock-step comparison with
release 1.0 also ran on the new case and found no difference in 1392
cycles.

Sign-off
~~~~~~~~

The first two runs below ran ``signoff run signoff/iso_top.toml --only
lock,design,bench,coverage,mutants``, iso_top.ci from the test target before
the new case, and iso_top.mut on 4 threads with the case as a thirteenth
run of the design's bench. The last ran a copy of the configuration that
takes the design's twelve runs and adds the new case as an extra bench
(``[[extra_bench]]``), on 4 threads and without the lock check.

=================== ================ ============ ============ ===========
Run                 Bench runs       All modules  Control      Design
=================== ================ ============ ============ ===========
iso_top.ci          12               26 of 30     16 of 20     pass
iso_top.mut         13               26 of 30     17 of 20     fail
extra bench copy    12 and 1 extra   26 of 30     17 of 20     pass
=================== ================ ============ ============ ===========

The draw did not move, and mutant 102 is the only verdict that changed,
caught by ``wrap_tail`` in both later runs. The other seven survivors lie
in the places of top 17, 24, 27, 29, 96, 97 and 106 in the table of the
present draws, argued there, and this draw numbers them 17, 23, 27, 29, 97,
98 and 107.

The design check of iso_top.mut failed with ``bench/runs: 13 runs (at most
12)``, because the sign-off command allows at most twelve runs of the
design's bench. The extra bench passes that check, but the command notes
that only the design's own bench binds at a release, where control falls
to 80.0%, still above the bar of 70%. The tile's check, whose bench has its
own list of runs, was not run with the new case.

``signoff/iso_top.toml`` therefore runs ``wrap_tail`` as an extra bench,
and every sign-off run of the top outside the release bars counts it. At a
release mutant 102 stays a survivor with the test that catches it named
here. The argument for top 27 changes with release 1.1: ``dn_out_data`` now
loads only with a result, a reply or a valid chain word, and tile 15's chain
input is tied low with its valid, so the mutated constant of the chain
branch is never loaded at all. The tile's whole sign-off run
(tile_signoff_7) caught 30 of 30 and 18 of 20. Its two survivors, control
98 (close acts during reset) and 103 (the merge ends a pass on empty heads
in the replay too), are tile 96 and 101 of the present draws, argued there.
