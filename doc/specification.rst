Tocantins-ISO specification
===========================

Tocantins-ISO computes track isolation for the candidates of one Level-1 event
every 150 cycles at 1.0 GHz on ASAP7. It is built as sixteen identical
hardened tiles (``iso_tile``) in one column under a small top (``iso_top``).
Each tile owns one 0.3-wide eta strip of the full phi ring. The ports,
formats, registers and results are given in the interface note. This note
gives the structure, the schedule, the floorplan and the clocking, with the
sizes and margins behind them.

Block structure
---------------

The top holds the two link receivers (``iso_link_rx``), the packet decoder
(``iso_packet_decoder``), the reset hold (``iso_reset_hold``), the status
registers and the output formatter (``iso_out_fmt``). The tiles sit in a column
above it. Three paths run through every tile:

- the northbound lane (``up_in_*`` to ``up_out_*``): two object slots a cycle,
  the event control, the configuration command and the reset, one flop a tile
- the southbound result chain (``dn_in_*`` to ``dn_out_*``): one 64-bit word a
  cycle, two flops a tile, with the tile's own results and replies inserted
  between them
- the neighbour lists (``nbr_*``): each tile sends its sorted track list to
  both neighbours, one track a cycle

Tile k runs the same schedule as tile k-1, one cycle later, because the lane
takes one cycle a tile.

Lane word
~~~~~~~~~

====================== ===== =================================================
Field                  Bits  Content
====================== ===== =================================================
``up_in_rst``          1     reset, active high
``up_in_event``        2     0 none, 1 start of event, 2 close, 3 abort
``up_in_obj0``         38    link 0's object: kind, type, pt, eta, phi
``up_in_obj1``         38    link 1's object, same format
``up_in_cmd``          31    valid, op, all, tile (4), addr (8), data (16)
====================== ===== =================================================

An object slot is ``{kind[1:0], type[1:0], pt[13:0], eta[9:0], phi[9:0]}``
with kind 0 for an empty slot. The command field is ``{valid, op, all,
tile[3:0], addr[7:0], data[15:0]}`` with op 0 for a write. An event on the lane
is one start word, 128 slot words and one close (or abort) word. The close
follows slot 128 by one cycle, because the receiver must see that the frame is
not over-long before it closes the event.

Tile schedule
-------------

Times are in cycles from the close, counted in the tile's own lane flop
(tau = 0). Tile k's tau = 0 is k cycles after tile 0's, and tile 0's tau = 0 is
3 cycles after the last input word at the block ports.

==== =========================== ==============================================
tau  Unit                        Step
==== =========================== ==============================================
0    ``iso_capture``             close in the lane flop, capture complete
1-5  ``iso_sort16``, ``iso_sort4`` bitonic sort, two layers a cycle, sorted at 5
6    ``iso_exchange``            own list out, one track a cycle (tau 6 to 17)
8    ``iso_merge``               north list's first track arrives, merge starts
9+m  ``iso_merge``               stream position m at the look-ahead point
17+m ``iso_window_chain``        stream position m at stage 0
52+4D                            last entry leaves stage D-1
53+4D ``iso_decide``             partial sums added per candidate
55+4D ``iso_decide``             result words ready
56+4D+k ``iso_result_chain``     tile k's four words enter its dn_out flop
==== =========================== ==============================================

The event header leaves the block LATENCY = 60 + 4D cycles after the last
input word (124 at D = 16, 140 at D = 20), against the limit of 160.

The south neighbour is one cycle ahead, so its list arrives in the same cycle
as the own list leaves. The north neighbour is one cycle behind, and its list
arrives two cycles later. The merge therefore starts at tau = 8, when the
north list's first track is in its input flop.

Merge and replay
~~~~~~~~~~~~~~~~

``iso_merge`` keeps the three lists in their buffers and emits one track a
cycle, always the smallest head in the order of objects. A list is used up
when its next word is not valid. After the last of the N tracks it starts
again from the head of all three lists and emits the first R = min(N, 2D)
tracks a second time (the replay), which closes the phi ring. The stream is
thus P = N + R words long, at most 36 + 2D. Each stream word carries its
stream position q, its list index i (q for the first copy, q - N for the
replay) and a replay flag. The merge reads the north list no earlier than it
arrives, because at step m it has taken at most m words from any list.

Window chain
~~~~~~~~~~~~

The stream moves through D stages, one stage a cycle. A candidate entry
moves one stage every two cycles, so an entry that enters stage 0 with stream
position p meets positions p to p + D - 1, one at each stage. Each stage spends
two cycles on an entry:

1. the wrapped differences, |deta| and |dphi| saturated at 63, the window test
   ``|dphi| <= 63`` and the range test below
2. the two squares, the radius compares and the saturating pT add

A stage holds two entries at a time, one in each half, so an entry can enter
stage 0 in every cycle.

Window start. For candidate c, let ``lo = phi_c - 63`` wrapped to 10 bits. The
window starts at stream position s, the first position of the first copy whose
track has phi >= lo. When no track of the first copy has phi >= lo, s = N, the
first word of the replay. From s on, the stream lists the tracks in exactly
the circular order of the interface note's Window section, so the first
min(W, 2D) window tracks lie in positions s to s + 2D - 1.

Range test. An entry of candidate c adds the track at position q only when

- ``s <= q <= s + 2D - 1``, and
- the word is not a repeat: for a start in the first copy (s < N) a replay
  word with list index ``i >= s`` is a repeat of a track already met.

Together with the window test this adds each of the first min(W, 2D) window
tracks exactly once and nothing else, for any N from 0 to 36.

Injection. The injector (``iso_window_chain``) watches the stream 8 positions
ahead of stage 0. When it sees candidate c's start s, it schedules entries at
positions p1, p1 + D and, when p1 < s, p1 + 2D, where p1 is the last position
at or before s with ``p1 mod 4 = c`` (c is the candidate's slot, 0 to 3). Each
slot owns every fourth injection cycle and D is a multiple of 4, so two entries
never meet at stage 0, whatever the candidates. The first entry starts at most
3 positions early, so three entries always reach position s + 2D - 1, and the
sum is exact for every window of up to 2D tracks. A position before 0 is an
empty stream word, and an entry meets empty words without adding.

Truncation. The injector counts the window tracks W of each candidate over the
first copy, and the result is flagged when W > 2D.

Last entry. The last entry enters stage 0 at position s - 3 + 2D + 3 at most,
that is at most 35 + 2D (s <= N <= 36), and leaves stage D - 1 2D cycles
later, at tau = 52 + 4D.

Decision and results
~~~~~~~~~~~~~~~~~~~~

``iso_decide`` adds the partial sums of each candidate's entries as they leave
the chain, saturating at 65535, and at tau = 53 + 4D compares ``sum * 256``
with ``pt * ratio``. The chain and the decision use a copy of the radii and
ratios that is taken at the close, so that the next event's start can load
new values into the active copy while this event is still in the chain.

Tile k inserts its four result words into its dn_out flop at tau = 56 + 4D + k
to 59 + 4D + k. The chain takes two cycles a tile, so the words of tile k reach
the top 4k cycles after those of tile 0, and the 64 results arrive in 64
consecutive cycles, one cycle behind the header slot.

Replies
~~~~~~~

A tile holds up to two replies. It inserts one into its dn_out flop only in a
cycle in which its dn_in flop holds no word and the chain slot does not belong
to an output frame. Since the chain slots of a frame move together, a slot that
is free at one tile is free at every tile. Relative to each close, the frame
slots pass tile k's dn_out flop at tau = 55 + 4D - 3k to 119 + 4D - 3k (the
header slot and the 64 results). The top inserts its own replies at the
formatter under the same rule.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

A command reaches a tile in the lane no later than the start of event of any
header that arrived after its data word, so the start loads the active copy
from a shadow copy that already holds the write. When a command and a start
share a lane word, the write goes in first.
