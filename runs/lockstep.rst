Release 1.1 against release 1.0 in lock-step
============================================

Release 1.1 puts register enables, through clock gates, on the window
chain (the look-ahead delay, both halves and the stream register of every
window stage), the merge (pointers, counts and stream word) and the result
chain (reply buffer and output word). A data register that is read only
behind its valid bit now holds its value instead of loading every cycle.
The block's outputs must stay the same, cycle for cycle, as those of
release 1.0 (commit 3e1164d).

The comparison
--------------

``make lockstep`` writes the RTL of release 1.0 from the commit and that of
release 1.1 from the working tree into ``build/lockstep/sources``, with every
module and package name prefixed ``release10_`` or ``release11_``. A
stand-in ``iso_top`` with the block's ports (``tests/lockstep``) holds both
and feeds them the same inputs. Release 1.1 drives the stand-in's outputs,
so the testbench judges it against each case's expected words as usual,
and release 1.0 is judged only through the comparison.

At every rising edge after the first reset the stand-in compares
``out_valid``, ``out_data`` and ``scan_out`` of the two releases, with
four-state inequality, so an unknown on one side only is a difference. The
first difference raises an error that gives the cycle (numbered as the
testbench numbers it), the port and both values, and the run fails. Each
run prints its count of compared cycles at the end, and make fails a run
whose count line is missing, whose count is zero or which reports a
difference.

Every case of the testbench runs once from X. The cases with a reset in
mid-event (``r5_reset_short`` and ``r5_reset_long``, whose first reset falls
while one event is on its way to the output and the next is half received,
and whose second falls inside an output frame) and the back-to-back
``workload`` (24 events, one every 150 cycles) also run from random start
states with seeds 1 and 2. From X, a register that no reset clears is
unknown in both releases, and the comparison counts X against X as equal.
The random start gives such registers different values in the two
releases, so a run from it shows any of them that reaches an output after
reset in that case.

Results
-------

The whole target took 145 s, and 163 s in a second run from an empty
build folder, with ``CHECK_THREADS=3`` and one run at a time. In the first,
the runs from X took 0 to 5 s each (about 25 s together) and the six
random-start runs 13 to 29 s each, since the simulator runs that start at
its plain pace. ``make lockstep-fault`` took about 1 s. Both are well inside
10 minutes, and ``make test`` and ``make signoff`` run both. The table
holds the twelve locked cases of that run, and the ``wrap_tail`` case
(record "Mutants", Release 1.1) from the run of the release 1.1 checks
(132 s).

=================  ==========  ==========  ===========  ==============
Case               Cycles run  Compared    Differences  Testbench
=================  ==========  ==========  ===========  ==============
config             2815        2810        0            BENCH PASS
link_sync          1938        1933        0            BENCH PASS
r1_bad_frames      3462        3457        0            BENCH PASS
r1_frame_mix       2664        2659        0            BENCH PASS
r2_replay          1977        1972        0            BENCH PASS
r3_collisions      1398        1393        0            BENCH PASS
r4_readback        2243        2238        0            BENCH PASS
r5_reset_long      2482        2477        0            BENCH PASS
r5_reset_short     2382        2377        0            BENCH PASS
strips             1855        1850        0            BENCH PASS
ties               1055        1050        0            BENCH PASS
workload           4408        4403        0            BENCH PASS
wrap_tail          1397        1392        0            BENCH PASS
=================  ==========  ==========  ===========  ==============

The random-start runs compared as many cycles as the same cases from X
(4403, 2377 and 2477), with no difference and BENCH PASS at both seeds.
Cycles 0 to 3 of every run hold the first reset and are not compared, nor
is the last cycle, because the run ends before the edge that would read it.

Seen to fail
------------

``make lockstep-fault`` writes the release 1.1 copy with ``replay_start``
taken out of the enable of the merge's step gate, so that the pointers and
counts no longer load at the start of a replay, and runs ``r2_replay``. It
passes only when that run fails and its log holds the comparison's error
line. It passed, and the run printed::

    LOCKSTEP DIFFERENCE cycle 439: out_data is 54a8fa1bc4000257 in release 1.1 and 54a8fa1bc4000270 in release 1.0
    BENCH FAIL: r2_replay, 10 errors, first at cycle 439: frame 1 word 21: expected 54a8fa1bc4000270, got 54a8fa1bc4000257
    LOCKSTEP 618 cycles compared, 9 differences

The merge's own assertion that a replay always has a head word had fired
first, at cycle 189 in tile 8, and the output differed from cycle 439 on.
The target's second step looks for the comparison's line, so a run stopped
by that assertion alone would not pass it.

``LOCKSTEP_FAULT=stage_first`` ties the enable of the first-half gate low
in every window stage instead. On ``workload`` the first difference came
at cycle 269, the first result word of the first frame::

    LOCKSTEP DIFFERENCE cycle 269: out_data is 40d829750f200000 in release 1.1 and 409829750f2002a3 in release 1.0

A run on an unknown case name failed in the testbench with a count of 0
compared cycles, and the count pattern rejects a line with a count of 0.
The source writer stops with an error on a commit that does not exist, on
an unknown fault name, and on a tree whose tile instantiates a module that
no file of the release declares (``iso_sort8`` in place of ``iso_sort4``).

=======================  ==============  =========================  =============
Release 1.1 copy         Case            First difference           Result
=======================  ==============  =========================  =============
as in the working tree   all 12, from X  none                       pass
as in the working tree   3, random x 2   none                       pass
merge replay enable      r2_replay       cycle 439, ``out_data``    fail
window first half        workload        cycle 269, ``out_data``    fail
=======================  ==============  =========================  =============

Not checked
-----------

- ``scan_en`` is low in every case, so the gates' scan input, which holds
  them open in shift, is not exercised. ``scan_out`` is tied low in both
  releases' RTL, and its comparison only shows that it stays so.
- Only the RTL is compared. The synthesized and routed netlists of
  release 1.1 were not run against release 1.0.
- The comparison holds for the stimulus of the thirteen cases and two random
  start states of three of them. No sequential equivalence proof of the
  two releases was run.

Release 1.4 against release 1.3
-------------------------------

From release 1.4 on, ``make lockstep`` compares the working tree with
release 1.3: the RTL of commit e6e1f4f with that commit's
``eco/rtl.patch`` applied, since release 1.3's RTL stood there as a
patch. The copies are prefixed ``base_`` and ``current_``. Both repairs
of release 1.4 change outputs only at a window depth of 20 or around a
cancel with a packet on the other link, and no earlier case holds
either, so every case but the two of the repairs (``cancel_packet`` and
``drop_flag_depth20``) must compare clean. ``drops`` joins the cases
that also run from random start states. In the run of ``make checks``
on release 1.4 (own_checks_14):

=================  ==========  ===========
Case               Compared    Differences
=================  ==========  ===========
config             2810        0
drop_saturation    41554       0
drops              2957        0
link_sync          1933        0
r1_bad_frames      3457        0
r1_frame_mix       2659        0
r2_replay          1972        0
r3_collisions      1393        0
r4_readback        2238        0
r5_reset_long      2477        0
r5_reset_short     2377        0
strips             1850        0
ties               1050        0
workload           4403        0
wrap_tail          1392        0
=================  ==========  ===========

The eight runs from random starts (``workload``, ``r5_reset_short``,
``r5_reset_long`` and ``drops``, seeds 1 and 2) compared as many cycles as
the same cases from X, with no difference. ``make lockstep-fault`` failed
as before, on the working tree's copy with the merge's enable broken
(``LOCKSTEP 618 cycles compared, 9 differences``). The two cases that are
left out are covered by ``make repairs-before``, which sees each fail on
release 1.3's RTL (run record "Release 1.4: two RTL repairs and a new
layout").
