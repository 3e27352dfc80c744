Release 1.4: two RTL repairs and a new layout
=============================================

Release 1.4 repairs two faults of release 1.3's RTL, found after its
release by simulation: the drop flag at a window depth of 20, and a
configuration packet lost when the other link's frame fails. Release 1.3
was a metal-only ECO of release 1.2, with its RTL as patches in ``eco/``.
The patches are now part of the sources, both repairs are on top, and
both levels are placed and routed anew from them by ``make``, with the
flow and settings of release 1.2 and one change of the top's pin hook
(below). Release 1.3's ECO files stay in the tree and run at commit
e6e1f4f.

The drop flag at D = 20
-----------------------

With the tile built at ``WINDOW_DEPTH`` = 20 and events 150 cycles apart,
an event A with a 13th track in tile 13's strip gave tile 13's slot 3
word as ``7700000000000000``, with bit 16 clear, and the same word with
the drop in the next event B instead came out as ``7700000000010000``.
Bit 16 came from ``dropped`` in ``iso_capture``, which loads at every
close, while every other field of the word comes from the decision bank
in ``iso_decide``, which loads at tau = 51 + 4D to 53 + 4D and holds until
the next event's decision. Tile k inserts its words into its ``dn_out``
flop at tau = 56 + 4D + k to 59 + 4D + k, so at D = 20 the words of tiles
13 to 15 that enter from tau = 152 on, after B's close at A's tau 150,
carried B's flag. At D = 12 and 16 the last words leave by tau 122 and
138, so the fault never showed in the delivered block.

The flag now stands in the bank as ``held_dropped``, loaded with the
other fields, and bit 16 comes from it. One flop was added to each tile.

A packet lost at a cancel
-------------------------

``iso_link_rx`` ended its state decode with ``if (cancel) state_next =
SYNC;``, so a cancel moved both receivers to Synchronizing, also one that
was idle between frames. With link B's frame done and link A's frame
over-long (a valid word after its slot 128), a write packet on link B
whose header came in the cycle of the cancel lost its data word, and one
whose header came a cycle later was ignored whole, since Synchronizing
waits for a cycle with ``valid`` low. Neither counted in ``BAD_PACKETS``.
A lone header that timed out did the same. The interface note prescribed
that move as well, so the rule changed with the RTL: only a receiver
whose next state is Frame or the check cycle (a header taken in the
cancel's cycle included) moves to Synchronizing now, so that the rest of
a cut frame is still ignored. The reference model's ``cancel`` follows
the same rule, and no longer reports a packet at a cancel as ambiguous.

Tests
-----

Two cases were added to ``tests/cases`` by ``tests/gen_cases.py``:

- ``cancel_packet`` (seed 116): nine cancelled events, by an over-long
  frame on link 0 or link 1 or by a lone header, each with a write of
  ``SCRATCH`` on the other link whose header comes one or two cycles
  before the cancel, in its cycle or one cycle after it, and a read of
  ``SCRATCH`` after each. It runs in the design's run list with
  ``link_sync`` (``+test=link_sync,cancel_packet``).
- ``drop_flag_depth20`` (seed 117), built by the model at D = 20:
  twelve events at spacings of 150, 151 and 152 cycles, with drops in
  tiles 13 to 15 in every other one and in tile 12 in the rest. ``make
  depth20`` copies the RTL and the testbench with the depth set to 20,
  since the design's bench may not override a parameter.

``make repairs-before`` runs both on release 1.3's RTL (commit e6e1f4f
with its ``eco/rtl.patch``) and passes only when each fails on a wrong
output word:

.. code-block:: text

   cancel_packet:
   MISMATCH cycle 254: unexpected word 8200000000000000 outside a frame
   BENCH FAIL: cancel_packet, 2 errors, first at cycle 254: unexpected word 8200000000000000 outside a frame
   drop_flag_depth20:
   MISMATCH cycle 354: frame 0 word 56: expected 7700000000010000, got 7700000000000000
   MISMATCH cycle 357: frame 0 word 59: expected 7a00000000010000, got 7a00000000000000
   BENCH FAIL: drop_flag_depth20, 10 errors, first at cycle 354: ...

The words that differ are tile 13's last (word 56), tile 14's last two
(59 and 60) and tile 15's last three (62 to 64, the last beyond the
testbench's limit of ten messages), as the insertion times give. On the
repaired RTL both pass (``BENCH PASS``). The model's tests gained a
packet at offsets -1, 0 and +1 from a cancel by an over-long frame and by
a lone header, of which the four at 0 and +1 failed with the old rule,
and the flag at D = 20.

``make lockstep`` now compares the working tree with release 1.3 on every
case but these two, with random starts on ``workload``, both reset cases
and ``drops``. Every one of the 15 runs from X and 8 from random starts
compared its cycles with 0 differences, so neither repair changes an
output on the earlier cases. ``make lockstep-fault`` still fails on the
copy with the merge's enable broken.

Layout
------

Synthesis gave 29,195 tile cells with 6,669 registers (release 1.2:
29,040 and 6,666) and 3,718 top cells. The layout used the committed
flow and settings without a change. Against release 1.2's tile, whose
layout release 1.3 kept, the tree builder made 115 inverters (73 at the
leaves, depth 7 to 8) instead of 77, and the tile's flops sit about 5 ps
later. The root delay step added no cell, since the mean was above the
170 ps aim. The flow's own report of the routed tile:

.. code-block:: text

   clk  41.69 (setup, slow)    clk  7.12 (hold)
   slow: 6669 flops, insertion 167.6 to 190.7 ps, mean 179.7, skew 23.0, 12 outside 150 to 190 ps
   fast: 6669 flops, insertion 112.4 to 133.8 ps, mean 121.7, skew 21.4

The flow's extraction reads the clock a few picoseconds later than the
sign-off command's, and ``make clock-report`` on the block, from the
sign-off extraction, put every tile's flops at 165.6 to 189.1 ps from its
pin, inside the window of 150 to 190 ps with 0.9 ps to spare at tile 0's
latest flops. Release 1.3 read 157.3 to 183.6 ps. This margin is the
thinnest of the release.

The top's pins
--------------

The first top layout (run top_final_8) passed every sign-off check but
levels (below), and ``make handoff`` then failed on the top's LEF:

.. code-block:: text

   link0_data[0]: shapes M5 81.12 0 81.144 0.084, release 1.0 M5 62.112 0 62.136 0.084
   ...
   LEF PINS FAIL: iso_top, 165 differences from release 1.0

The pin placer had placed every port but ``clk`` after global placement,
and in releases 1.0 to 1.3 the top's netlist never changed, so it gave the
same places each time. The repaired link receiver moved the top's cells,
and with them 165 of the 215 signal pins besides ``clk``. The pin hook of
the top (``flow/iso_top/pins.tcl``) now places every signal port from the
table of release 1.0's pins (``handoff/iso_top_pins_1.0.txt``), and fails
on a port that the table lacks or a count that differs. The pin placer had
0 pins left to place, and the top was built again (run top_final_9), with
every pin of both LEFs as in release 1.0 (``make lef-pins``).

Sign-off
--------

``signoff run signoff/iso_tile.toml --record`` (run tile_signoff_9, 12
threads) passed every check. The first top layout's run (top_signoff_8,
12 threads, on top_final_8) was started while the tile's was still at
its power check, to save time. Its levels check, which reads the tile's
report when the run starts, found none, and its power, which counts the
tiles from their runs, read 3.99 mW for the top's own cells. Every other
check passed. ``--only levels`` then passed on the same GDS and RTL, and
``--only power --record`` read 80.56 mW. That layout was dropped for its
pins (above), and ``signoff run signoff/iso_top.toml --record`` (run
top_signoff_9, 14 threads) on top_final_9, after the tile's run:

.. code-block:: text

   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after, at SS for setup and FF for hold, with sign-off's
extraction:

==============================  ==================  ==================
Figure                          Release 1.3         Release 1.4
==============================  ==================  ==================
tile setup slack                +43.7 ps            +45.2 ps
tile hold slack                 +7.6 ps             +6.7 ps
top setup slack, tile models    +169.6 ps           +195.3 ps
top hold slack, tile models     +8.3 ps             +9.4 ps
tile pin to flop (SS)           157.3 to 183.6 ps   165.6 to 189.1 ps
block insertion (SS)            464.1 to 493.1 ps   471.5 to 497.6 ps
skew in a tile, in the block    25.5, 29.0 ps       22.7, 26.1 ps
models against flat timing      3.8, 2.8 ps         3.3, 2.5 ps
tile utilization                53.31%              53.60%
SLVT share, tile                11.6%               9.5%
tile IR drop                    0.30%               0.26%
block IR drop                   1.47%               1.44%
tile power (TT, workload)       4.619 mW            4.786 mW
block power (TT, workload)      78.03 mW            80.68 mW
scan chains of the block        13,496 to 13,529    13,496 to 13,513
==============================  ==================  ==================

The tile draws 0.167 mW more, all of it in the larger clock tree (+0.270
mW), while the hold and repair buffers draw 0.059 mW less (power record,
Release 1.4). Both stay far under the limits of 6.1 and 102 mW.

Every project check passed on runs tile_signoff_9 and top_signoff_9
(``make checks``, 5 min 22 s): pin match, Vt mix, clock report
at SS and FF, flat timing at SS and FF in both modes, scan chains and a
pattern through all eight block chains (13,641 cycles), the four-state
check, the worst paths, the scan enable rule, both lock-step targets,
``make depth20`` and ``make repairs-before``, and the power record. The
block's mean clock arrival moved from 477.8 to 484.0 ps at SS, and the
top's own registers sit 4.8 ps before it (3.2 ps after it in release
1.3). ``make handoff`` (3 min 55 s, 4 threads) built every view and
passed its checks, both LEFs' pins against release 1.0 among them.

Not done
--------

- The D = 20 case runs on a copy of the RTL and testbench with the depth
  changed by ``sed``; the block is laid out only at D = 12, so no layout
  or sign-off run covers D = 20.
- The design's bench holds twelve runs at most, so ``cancel_packet``
  shares a run with ``link_sync`` and counts toward coverage and mutants
  only there.
