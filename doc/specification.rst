Tocantins-ISO specification
===========================

Tocantins-ISO computes track isolation for the candidates of one Level-1 event
every 150 cycles at 1.0 GHz on ASAP7. It is built as sixteen identical
hardened tiles (``iso_tile``) in one column under a small top (``iso_top``).
Each tile owns one 0.3-wide eta strip of the full phi ring. The ports,
formats, registers and results are given in the interface note
(*Tocantins-ISO interface*).

Block structure
---------------

The top holds the two link receivers (``iso_link_rx``), the packet decoder
(``iso_packet_decoder``), the reset hold (``iso_reset_hold``), the status
registers and the output formatter (``iso_out_fmt``). The tiles sit in a column
above it. Three paths run through every tile:

- the northbound lane (``up_in_*`` to ``up_out_*``), which carries two object
  slots a cycle, the event control, the configuration command and the reset,
  through one flop a tile
- the southbound result chain (``dn_in_*`` to ``dn_out_*``), one 64-bit word a
  cycle through two flops a tile, with the tile's own results and replies
  inserted between them
- the neighbour lists (``nbr_*``), by which each tile sends its sorted track
  list to both neighbours, one track a cycle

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
is one start word, 128 slot words and one close word. The close follows slot
128 by one cycle, because the receiver must see that the frame is not
over-long before it closes the event. An abort can take the place of any slot
word or of the close. Starts are at least 150 cycles apart. ``up_in_rst``
stays high for at least 18 cycles, and the other fields are ignored meanwhile.
A command can ride any lane word.

At a tile, a counter read includes every drop of a slot word and every close
at least 200 cycles before the read's lane word, and nothing after that word.

Tile schedule
-------------

Times are in cycles from the close, counted in the tile's own lane flop
(tau = 0). Tile k's tau = 0 is k cycles after tile 0's, and tile 0's tau = 0 is
3 cycles after the last input word at the block ports.

============ ============================== =========================================
tau          Unit                           Step
============ ============================== =========================================
0            ``iso_capture``                close in the lane flop, capture complete
1 to 5       ``iso_sort16``, ``iso_sort4``  bitonic sort, two layers a cycle, sorted
                                            at 5
6            ``iso_exchange``               own list out, one track a cycle (tau 6
                                            to 17)
8            ``iso_merge``                  north list's first track arrives, merge
                                            starts
9 + m        ``iso_merge``                  stream position m at the look-ahead point
17 + m       ``iso_window_chain``           stream position m at stage 0
52 + 4D      ``iso_window_chain``           last entry leaves stage D-1
53 + 4D      ``iso_decide``                 partial sums final per candidate
54 + 4D      ``iso_decide``                 result words ready
56 + 4D + k  ``iso_result_chain``           tile k's four words enter its dn_out
                                            flop
============ ============================== =========================================

The event header leaves the block LATENCY = 60 + 4D cycles after the last
input word (108 at the chosen D = 12, 124 at D = 16, 140 at D = 20), against
the limit of 160.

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
replay) and a replay flag. The merge never reads the north list ahead of its
arrival, because by step m it has taken at most m words from any list.

Window chain
~~~~~~~~~~~~

The stream moves through D stages, one stage a cycle. A candidate entry
moves one stage every two cycles, so an entry that enters stage 0 with stream
position p meets positions p to p + D - 1, one at each stage. Each stage spends
two cycles on an entry:

1. the wrapped differences, ``|deta|`` and ``|dphi|`` saturated at 63, the
   window test ``|dphi| <= 63`` and the range test below
2. the two squares, the radius compares and the saturating pT add

A stage holds two entries at a time, one in each half, so an entry can enter
stage 0 in every cycle.

Window start. For candidate c, let ``lo = phi_c - 63`` wrapped to 10 bits. The
window starts at stream position s, the first position of the first copy whose
track has phi >= lo. When no track of the first copy has phi >= lo, s = N, the
first word of the replay. From s on, the stream lists the tracks in exactly
the circular order of the Window section of the interface note, so the first
min(W, 2D) window tracks lie in positions s to s + 2D - 1.

Range test. An entry of candidate c adds the track at position q only when

- ``s <= q <= s + 2D - 1``, and
- the word is not a repeat. For a start in the first copy (s < N), a replay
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

Last entry. A third entry exists only when p1 < s, so the last entry enters
stage 0 at position s - 1 + 2D at most, and without a third entry at
s + D. With s <= N <= 36 that is at most 35 + 2D. The entry leaves stage D - 1
2D cycles later, at tau = 52 + 4D.

Decision and results
~~~~~~~~~~~~~~~~~~~~

``iso_decide`` adds the partial sums of each candidate's entries as they leave
the chain, saturating at 65535, and at tau = 53 + 4D compares ``sum * 256``
with ``pt * ratio``. The chain and the decision use a copy of the radii and
ratios that is taken at the close, so that the next event's start can load
new values into the active copy while this event is still in the chain.

``iso_capture`` collects the drops of an event in ``drop_seen``, which is
cleared with the staging valid bits (reset, start or cancel) and set by any
cycle with a nonzero ``track_dropped`` or ``cand_dropped``. It depends on
capture alone, and a saturated counter changes nothing. At the close,
``dropped`` takes ``drop_seen``.

The decision bank holds every field of the four result words:
``held_present``, ``held_isolated``, ``held_truncated``, ``held_candidate``,
``held_sum`` and the drop flag ``held_dropped``, which takes ``dropped``. The
bank loads in the three cycles before the words are ready at tau = 54 + 4D,
and bit 16 of every result word comes from it like every other field. The
bank keeps an event's words until the next event's load, at least 150 cycles
later, while ``dropped`` changes at the next close. The flag therefore stays
with its event at every window depth offered (D = 12, 16 and 20) and every
event spacing down to 150 cycles. At D = 20 the last result words of tiles 13
to 15 enter the result chain at tau = 152 and later, after the next event's
close.

Tile k inserts its four result words into its dn_out flop at tau = 56 + 4D + k
to 59 + 4D + k. The chain takes two cycles a tile, so the words of tile k reach
the top 4k cycles after those of tile 0, and the 64 results arrive in 64
consecutive cycles, one cycle behind the header slot.

Replies
~~~~~~~

The chain carries result and reply words in the formats of the interface
note. The header slot is empty in the chain, and the formatter fills it.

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

Tile ports
----------

Every pin on the north and south edges is driven by a flop, or drives a flop,
through buffers alone, so every tile-to-tile hop is one cycle with no logic
between. The lane has exactly one flop a tile: the flop that ``up_in_*`` drives
also drives ``up_out_*`` and the tile's own logic. The result chain has two,
an input flop behind ``dn_in_*`` and an output flop in front of ``dn_out_*``,
with the insertion of the tile's own words between them. In the RTL the scan
outputs are tied low and the scan inputs are unread, because scan is inserted
after synthesis. The one pin that reaches its flop through logic is
``scan_dn_in``, whose select lets tile 15 turn its chains (see Scan). That
path carries data only while ``scan_en`` is high, where the shift clock gives
it 10 ns, and in functional operation the flop takes its D input.

Reset reaches the tile only through the lane (``up_in_rst``, active high,
synchronous). There is no other reset pin.

West edge
~~~~~~~~~

The west pins sit near mid-height, facing the clock strip.

=============== ===== ===== =================================================
Pin             Dir   Width Source
=============== ===== ===== =================================================
``clk``         in    1     leaf of the column's clock tree
``scan_en``     in    1     buffer in the clock strip
``tile_id``     in    4     tie cells in the clock strip, set to k
=============== ===== ===== =================================================

South edge
~~~~~~~~~~

======================= ===== ===== ==========================================
Pin                     Dir   Width Connects to
======================= ===== ===== ==========================================
``up_in_rst``           in    1     tile k-1's ``up_out_rst``, or the top
``up_in_event``         in    2     tile k-1's ``up_out_event``, or the top
``up_in_obj0``          in    38    tile k-1's ``up_out_obj0``, or the top
``up_in_obj1``          in    38    tile k-1's ``up_out_obj1``, or the top
``up_in_cmd``           in    31    tile k-1's ``up_out_cmd``, or the top
``dn_out_data``         out   64    tile k-1's ``dn_in_data``, or the top
``dn_out_valid``        out   1     tile k-1's ``dn_in_valid``, or the top
``nbr_s_in_track``      in    34    tile k-1's ``nbr_n_out_track``
``nbr_s_in_valid``      in    1     tile k-1's ``nbr_n_out_valid``
``nbr_s_out_track``     out   34    tile k-1's ``nbr_n_in_track``
``nbr_s_out_valid``     out   1     tile k-1's ``nbr_n_in_valid``
``scan_up_in``          in    8     tile k-1's ``scan_up_out``, or the top
``scan_dn_out``         out   8     tile k-1's ``scan_dn_in``, or the top
======================= ===== ===== ==========================================

North edge
~~~~~~~~~~

Each north pin has its partner on the south edge at the same x offset and on
the same layer (M5), so tile k's north pin meets tile k+1's partner pin
straight across the channel.

======================= ===== ===== ==========================================
Pin                     Dir   Width Partner on the south edge
======================= ===== ===== ==========================================
``up_out_rst``          out   1     ``up_in_rst``
``up_out_event``        out   2     ``up_in_event``
``up_out_obj0``         out   38    ``up_in_obj0``
``up_out_obj1``         out   38    ``up_in_obj1``
``up_out_cmd``          out   31    ``up_in_cmd``
``dn_in_data``          in    64    ``dn_out_data``
``dn_in_valid``         in    1     ``dn_out_valid``
``nbr_n_out_track``     out   34    ``nbr_s_in_track``
``nbr_n_out_valid``     out   1     ``nbr_s_in_valid``
``nbr_n_in_track``      in    34    ``nbr_s_out_track``
``nbr_n_in_valid``      in    1     ``nbr_s_out_valid``
``scan_up_out``         out   8     ``scan_up_in``
``scan_dn_in``          in    8     ``scan_dn_out``
======================= ===== ===== ==========================================

``nbr_*_track`` is ``{pt, eta, phi}`` of one kept track, valid only for the
tracks of the list.

Each edge has 261 pins: 110 for the lane, 65 for the result chain, 70 for the
two neighbour lists and 16 for scan.

The top ties the open ends of the column. Tile 0's ``nbr_s_in_*`` and tile
15's ``nbr_n_in_*``, ``dn_in_*`` and ``scan_dn_in`` are tied to zero, and tile
k's ``tile_id`` to k. Tile 15's ``scan_up_out`` is left open, since its chains
turn inside the tile (see Scan).

Sizes
-----

The plan sized the tile at 26,000 cells with D = 16 window stages and the
top at 12,000. The window depth D (``WINDOW_DEPTH``) moves the size most, and
it was set after the first synthesis to bring the tile nearest 26,000 cells,
within 12 to 20 and a multiple of 4. The first synthesis of the whole tile
(slow corner, LVT first) gave 29,122 cells at D = 12, 31,085 at D = 16 and
33,120 at D = 20, so D is 12 (``iso_pkg::TILE_WINDOW_DEPTH``).

Planned area
~~~~~~~~~~~~

We took an average of about 0.165 um2 a cell, which gives 4,300 um2 for the
tile's 26,000 cells. The last column is the height of a band across the
planned tile width (178 um) that holds the unit at 54% utilization.

.. list-table:: Tile size by unit (planned, D = 16)
   :header-rows: 1
   :widths: 52 10 10 10

   * - Unit
     - Cells
     - Area (um2)
     - Band (um)
   * - capture, lane and result chain registers (``iso_capture``,
       ``iso_result_chain``)
     - 3,000
     - 500
     - 5.2
   * - 16-input bitonic track sorter, 80 compare-exchange cells, pipelined
       every two layers (``iso_sort16``)
     - 8,500
     - 1,410
     - 14.6
   * - 4-input candidate sorter (``iso_sort4``)
     - 800
     - 130
     - 1.4
   * - neighbour buffers (2 x 12 tracks), merge and replay
       (``iso_exchange``, ``iso_merge``)
     - 2,500
     - 410
     - 4.3
   * - window chain, 16 stages of about 600 cells (``iso_window_chain``,
       ``iso_window_stage``)
     - 9,600
     - 1,590
     - 16.5
   * - decision, result slots, configuration and control (``iso_decide``)
     - 1,600
     - 260
     - 2.8
   * - tile
     - 26,000
     - 4,300
     - 44.7

Synthesized cells
~~~~~~~~~~~~~~~~~

Synthesis keeps the module of every unit of 300 gates or more, so the
netlist gives each unit's cells. The clock gate wrappers and the reset hold
are counted in their parents, and the inverters and buffers between the
units and the tie cells in the level itself. The tile's counts come from the netlist
of run synth_d12, which run tile_signoff_4 signed off. A new synthesis at
commit a07d9fb (run synth_sizes, 3 threads) wrote the same tile netlist,
byte for byte. The plan's figures are taken at D = 12, which removes four
stages of 600 cells from the window chain.

.. list-table:: Tile cells by unit at D = 12 (run synth_d12)
   :header-rows: 1
   :widths: 52 12 12 12

   * - Unit
     - Planned
     - Synthesized
     - Flops
   * - capture, lane and result chain registers (``iso_capture``,
       ``iso_lane``, ``iso_result_chain``)
     - 3,000
     - 2,115
     - 896
   * - 16-input track sorter (``iso_sort16``)
     - 8,500
     - 10,808
     - 2,104
   * - 4-input candidate sorter (``iso_sort4``)
     - 800
     - 1,257
     - 300
   * - neighbour buffers, merge and replay (``iso_exchange``,
       ``iso_merge``)
     - 2,500
     - 2,491
     - 1,108
   * - window chain: injector (``iso_window_chain``) and 12 stages of 499
       to 558 cells (``iso_window_stage``)
     - 7,200
     - 8,071
     - 1,555
   * - decision, result slots (``iso_decide``), configuration and control
       (``iso_config``)
     - 1,600
     - 3,354
     - 703
   * - inverters and buffers between the units, tie cells (``iso_tile``
       itself)
     - 0
     - 1,026
     - 0
   * - tile
     - 23,600
     - 29,122
     - 6,666

The tile comes out 5,500 cells over the plan at the same depth, for three
reasons:

- the 16-input sorter's pipeline holds twelve 35-bit words at each of five
  stages (2,104 flops), which the plan did not count
- the decision's four pT x ratio products and the configuration's shadow and
  active copies (319 flops) take 3,354 cells against 1,600
- the injector's 1,588 cells and the 1,026 cells between the units were not
  in the plan, while a window stage takes about 540 cells against 600

The top
~~~~~~~

The plan gave the top 12,000 cells without a breakdown by unit. The top
holds every unit that the plan lists, and its function asks for 1,349 flops,
most of them in the two receivers' deskew lines. Its logic around them is
muxes, counters and compares, so synthesis gives 3,692 cells (run
synth_top, with the tiles as black boxes, the netlist that run top_signoff_4
signed off). We correct the planned size of the top to that figure: the
difference from 12,000 lies in the estimate, not in a missing unit, and
neither level was padded or trimmed toward its plan.

.. list-table:: Top cells by unit (run synth_top)
   :header-rows: 1
   :widths: 52 14 12

   * - Unit and what it holds
     - Synthesized
     - Flops
   * - two link receivers (``iso_link_rx``), each an input register, an
       8-deep deskew line of 38-bit objects (304 flops) and the frame and
       packet state
     - 1,518
     - 788
   * - event control (``iso_event_ctrl``): the lane's object registers, both
       links' bunch crossings, slot and delay counters
     - 625
     - 125
   * - packet decoder (``iso_packet_decoder``): the lane's command register
       and the held and top commands
     - 221
     - 89
   * - status registers (``iso_status``): the scratch word and six 16-bit
       counters
     - 455
     - 119
   * - output formatter (``iso_out_fmt``): the chain and output registers
       (64 bits each), two reply entries, header state
     - 575
     - 221
   * - reset hold, inverters between the units, tie cells (``iso_top``
       itself)
     - 298
     - 7
   * - top
     - 3,692
     - 1,349

At commit a07d9fb, which ties tile 15's ``scan_dn_in`` low, the top
synthesizes to 3,711 cells with the same 1,349 flops (run synth_sizes).
The block holds 16 x 29,122 + 3,692 = 469,644 synthesized cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 6c96d4f on. Both levels have been through every
stage of the flow and the sign-off command with it, the tile to SIGNOFF PASS,
and the last change (the RTL's own assertions armed only after a real reset)
came from a failing gate-level run. From here on an RTL change needs a reason
from a report, a review or a failing test, and its commit names it. The RTL
has changed since then as follows.

``make flat-timing`` found the tile's timing models up to 37.9 ps (SS) and
27.3 ps (FF) more pessimistic than flat timing on the sixteen pins where tile
15's ``scan_up_out[i]`` was wired back to its own ``scan_dn_in[i]``, against a
limit of 10 ps. The top now ties tile 15's ``scan_dn_in`` low and leaves its
``scan_up_out`` open (commit a07d9fb), and the chains turn inside tile 15 by
the selects that the scan stitching adds.

Release 1.1 changes the RTL for power. The power record of release 1.0 (Power
record, section Release 1.0) found 2,296 free-running flops drawing 45% of
the tile, 1,555 of them in the window chain. The window stages, the
look-ahead delay of the window chain, the merge and the result chain now
gate their registers by the valid words beside them (section Clock gating),
and these units take a ``scan_en`` input for the gates' test enable. No port
of the tile or the block changed, and the locked testbench gives the same
results bit for bit. The gain of each change is in the power record, section
Release 1.1.

Release 1.3 adds a drop flag to the result words. A tile keeps the first 12
tracks and the first 4 candidates of its strip in an event and counts the
rest in ``TRACK_DROPS`` and ``CAND_DROPS``. These counters are cumulative,
saturate and are read long after the event, so the correlator could not tell
which results came from an incomplete strip. Bit 16 of every result word,
zero until then and already carried by every flop of the result chain and the
formatter, says that the tile's own capture dropped an object in that event
(interface note, Drop flag, and section Decision and results). Release 1.3
was made as a metal-only ECO of release 1.2's routed tile.

Release 1.4 holds the flag in the decision bank with the rest of the result
word, and a cancel moves only a link receiver that is inside a frame to the
synchronizing state (interface note, Frame errors). The sources in ``rtl/``,
``model/``, ``tb/`` and ``tests/`` hold the drop flag directly, no longer as
patches, together with these two changes. Make builds the layout of both
levels anew from these sources, by a new placement and routing run and not by
an ECO. The patches and scripts of release 1.3's ECO (``eco/``,
``flow/eco.tcl``, ``scripts/layout_fingerprint.py``,
``scripts/mask_changes.py``, ``signoff/iso_tile_eco.toml`` and
``signoff/iso_top_eco.toml``) stay in the repository for reference. They run
at commit e6e1f4f, outside the build. ``flow/eco.tcl`` also remains the ECO
stage of ``make eco-trial`` (integration notes, Metal-only ECOs).

Floorplan
---------

Tile outline
~~~~~~~~~~~~

Utilization is the area of the placed cells and well taps over the core
area, as the sign-off command's placement check gives it. Spare cells are
counted, and fill and decap cells are not. The 54% target holds for the
routed tile.

The plan took 4,300 um2 of cells, which at 54% utilization needs about
7,960 um2, or 178 x 44.5 um at four to one. The first placed tile is larger.
Synthesis gives 4,240 um2 at D = 12, the scan swap adds 0.073 um2 to each of
6,666 flops (490 um2), and taps, port buffers and placement repair bring the
tile to about 4,930 um2. With 3% more for the clock tree and hold repair the
tile holds about 5,080 um2, and 54% of the core asks for 9,400 um2.

Rows are 0.27 um high. The M1 and M2 rails alternate VDD and VSS from row to
row, and only an even number of rows puts the same rail on both edges. That
lets every tile sit on the top's rail grid in the same orientation, so the
tile height is a multiple of 0.54 um. The width is a multiple of 0.432 um, the
common multiple of the 0.054 um site and the 0.048 um M5 pitch, so that pins
and straps sit on tracks in every tile.

The routed tile of the first full pass held 5,281 um2 of cells, which with
the well taps filled 56.6% of that first core of 9,384 um2: the hold
buffers of the hop inputs and scan hops (253 um2) and the clock gate copies
(80 um2) came on top of the estimate. The core was therefore sized for 53%
of the routed area.

- die 203.04 x 50.76 um, a ratio of 4.0 to 1
- core 200.88 um by 184 rows (49.68 um), 9,979.7 um2, with one row pair and
  1.08 um of margin at the edges
- 49.6% utilization after placement (run place_203x51); the routed figure
  is in the targets table of the README

Column and block
~~~~~~~~~~~~~~~~

The channels between tiles are plain, with no cells, and are 3.24 um high,
well under the 10 um limit. The tile pitch of 54.00 um is a multiple of
2.16 um, so that every tile's origin lies on whole row pairs and on whole M4
tracks, where the west pins need them; the column of sixteen tiles is
16 x 50.76 + 15 x 3.24 = 860.76 um tall.

The top's logic sits in a band of rows below tile 0, which starts 21.60 um
above the die's edge. The top also owns a strip of standard cell rows
6.372 um wide along the west side of the column, which holds the column's
clock tree, the ``scan_en`` buffers and the ``tile_id`` tie cells, and no
other logic.

.. list-table:: Floorplan (built to routing)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (um)
     - Note
   * - tile
     - 203.04 x 50.76
     - 184 rows in the core
   * - channel between tiles
     - 3.24
     - plain
   * - column
     - 203.04 x 860.76
     - sixteen tiles, at x = 6.912, y = 21.60
   * - top band
     - 209.736 x 21.06
     - below tile 0
   * - clock strip
     - 6.372 wide
     - west of the column
   * - block
     - 210.816 x 882.90
     - die; the outline that 54% tile utilization gives

All block ports sit on the south edge of the band, and ``clk`` enters at its
south-west corner, at the foot of the clock strip. Every other port keeps the
place, layer and size that the pin placer gave it in release 1.0, so that a
later release drops into the chip's floorplan. The flow places them from the
table of release 1.0's pins in ``handoff/``. The top's supply grid is
described under Power grid.

Tile pins
~~~~~~~~~

The 261 pins of each of the north and south edges are on M5, the vertical
layer, which has a pitch of 0.048 um. They need only about 12.5 um of the edge
at one pin a track, so we spread them over the units they serve and keep them
clear of the M5 supply straps. Each north pin has the same x offset as its
south partner, and the pin match check compares the two edges pin by pin.

The pin groups follow the data flow from west to east (planned):

- the lane pins over the capture unit in the west part
- the neighbour list pins over the merge and the neighbour buffers
- the result chain pins over the result slots at the east end
- the scan pins between them, where the stitching by location finds them

The west pins (``clk``, ``scan_en``, ``tile_id``) sit near mid-height on M4,
the horizontal layer below M5, facing the clock strip.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The units are placed along the data flow, using the band heights of the size
table (planned):

- at the south edge, the lane register and the capture buffers, and the result
  slots with both result chain flops under their pins
- in the middle, the sorters, fed by the capture buffers from the south
- the window chain as one row of D stages along the width, about 16.5 um high,
  so that at D = 12 each stage is about 15 um wide and the stream moves about
  15 um a cycle
- the merge beside stage 0 at the west end of the chain, and the decision
  stage at the east end, where the entries leave the last stage
- the neighbour buffers beside their edges, the south list's at the south edge
  and the north list's at the north edge

Clocking
--------

Column tree
~~~~~~~~~~~

The clock enters at the south-west corner. A root buffer at the foot of the
clock strip drives a trunk up the strip to the column's midpoint, between tiles
7 and 8, about 400 um from the south edge. From there a balanced binary tree of
four levels branches at the middles of the halves, quarters and eighths of the
column, and each of its sixteen leaves drives one tile's west clock pin at
mid-height. The branches are 188, 94, 47 and 23.5 um long (4, 2, 1 and 0.5
tile pitches), about 352 um from the midpoint to every pin. Buffers sit at the
branch points, and the wires run on M6 and M7 with a double-width rule. Every
tile pin therefore sees the same wire length and buffer count.

.. list-table:: Clock insertion budget at SS (planned)
   :header-rows: 1
   :widths: 60 20

   * - Segment
     - ps
   * - block clock pin to root buffer
     - 20
   * - trunk, about 400 um
     - 150
   * - branches to a tile pin, about 352 um
     - 130
   * - tile clock pin to flop
     - 150 to 190
   * - block clock pin to flop
     - 450 to 490
   * - margin against the 595 ps limit
     - 105 to 145

Tile tree
~~~~~~~~~

Every flop of a tile must see its clock 150 to 190 ps after the tile's clock
pin, the same in every tile. We build the tile's tree to 170 ps with at most 30
ps of skew, which puts every flop between 155 and 185 ps and leaves 5 ps at
each end of the window. The tile pins are held within 15 ps of each other. The
skew across the block is then at most 45 ps as built, and 55 ps if every tile
used the whole window, against limits of 80 ps within a tile and 100 ps across
the block.

The top's own registers hang on tile 0's leaf behind a local tree sized to a
tile's internal delay, so they sit at the mean arrival of the tiles' flops,
about 20 + 150 + 130 + 170 = 470 ps after the block's clock pin (planned).

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, because
the correlator balances every block's registers to one arrival. Counted from
the block's clock pin they could not be met, since the registers sit about
470 ps behind it.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside (ps)
     - Inside, from the mean arrival (ps)
   * - ``rst_n``, ``link*``, ``scan_en``, ``scan_in``
     - 400
     - 1000 - 400 - 30 = 570, to the register's setup
   * - ``out_data``, ``out_valid``, ``scan_out``
     - 550
     - 1000 - 550 - 30 = 420, from the register through one buffer

Every input is driven by a BUFx4 (LVT) and every output loaded with 5 fF.
Outputs leave from a flop through one buffer. In the shift mode every port
has 4.0 ns of input and output delay, 40% of the 10 ns period.

Tile hops
~~~~~~~~~

A hop runs from a register of tile k to one of tile k+1 or k-1 in one cycle.
Each tile's constraints count its edge pins from its own mean arrival and give
each side half of the period less the setup uncertainty: 470 ps for the sender
(clock-to-output and the trip to its pin) and 470 ps for the receiver (port
buffer, hold delay and setup). The variation of each tile's own tree is timed
inside that tile. The hop pays the uncertainty only once, so the second 30 ps
covers what lies between the two tiles' mean arrivals.

.. list-table:: Hop setup at SS (planned)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 1000
   * - sender, from its mean arrival
     - 470
   * - receiver, to its mean arrival
     - 470
   * - setup uncertainty
     - 30
   * - left between the two mean arrivals
     - 30
   * - spread of the tile clock pins
     - 15
   * - variation on the unshared branches, 5% each way of 130 ps
     - 13
   * - channel, about 2 um of wire
     - about 1

These add up to 29 ps, so the split leaves about 1 ps at the worst hop. The
flat timing run across both levels checks every hop.

For hold, each tile's constraints take the input minimum on every hop input
30 ps before the clock edge. The tile therefore adds about 40 ps of hold delay
on every hop input (30 ps, the 8 ps hold uncertainty and the register's hold
time), which the receiver's 470 ps can spare. The sender's register and port
buffer give at least 40 ps at FF (estimate), so a hop has about 70 ps more
than its constraints assume. That margin covers what the tiles' own timing
does not see. The worst case is tiles 7 and 8, which part at the first branch,
so their unshared clock path is the longest, about 300 ps at SS and 180 ps at
FF with both tiles' trees counted.

.. list-table:: Hop hold at FF (planned)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - least delay of the sender's register and port buffer (estimate)
     - 40
   * - input minimum in the tile's constraints
     - -30
   * - margin over the constraints
     - 70
   * - spread of the tile clock pins
     - 15
   * - variation between tiles 7 and 8, 5% each way of about 180 ps
     - 18
   * - sending register ahead of its tile's mean (150 against 170)
     - 20
   * - spare
     - 17

Modes
-----

The block has one clock, ``clk``, and two modes.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 20 50

   * - Mode
     - Period
     - ``scan_en``
     - Port delays
   * - ``func``
     - 1.0 ns
     - 0
     - 400 ps in, 550 ps out, from the mean arrival
   * - ``shift``
     - 10 ns
     - 1
     - 4.0 ns in and out

Sign-off times each mode with ``scan_en`` held by case analysis. Synthesis and
layout use a third set of constraints at 1.0 ns with ``scan_en`` left free, so
that the shift paths get hold repair as well. Clock gates are the kit's ICG
cells behind a wrapper, with their test enable on ``scan_en``, so every gated
register shifts.

Clock gating
~~~~~~~~~~~~

A register group is gated when its content is read only behind a valid. Its
gate opens in exactly the cycles in which the valid flop beside it is set, so
the group loads in every cycle in which release 1.0 loaded a value that is
later read. The valid flops themselves stay on the free clock, and so do the
lane, the result chain's input flop and the injector.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Registers
     - Gate enable
   * - ``iso_capture``
     - track and candidate slots
     - the slot is free or next to free while capturing
   * - ``iso_sort16``, ``iso_sort4``, ``iso_exchange``, ``iso_decide``, ``iso_config``
     - pipeline stages, buffers, sums, shadow and active copies
     - the unit's own step or write
   * - ``iso_merge``
     - pointers, position, index, length, ``caught_up``
     - ``merge_start``, replay start or a step
   * - ``iso_merge``
     - stream word (position, index, track)
     - the next ``stream_valid``
   * - ``iso_window_chain``
     - each look-ahead register's position and track
     - the valid of the word that enters it
   * - ``iso_window_stage``
     - first half (include, slot, sum, both distances)
     - ``entry_in_valid``
   * - ``iso_window_stage``
     - stream position and track
     - ``stream_in_valid``
   * - ``iso_window_stage``
     - second half (slot, sum)
     - ``held_valid``
   * - ``iso_result_chain``
     - reply buffer
     - a reply is accepted or inserted
   * - ``iso_result_chain``
     - ``dn_out_data``
     - the next ``dn_out_valid``

Note that ``dn_out_data`` now holds its last word while ``dn_out_valid`` is
low, and is unknown from reset until the first word passes. The south tile's
input flop and the formatter read it only behind the valid, and the
formatter drives ``out_data`` to zero in every other cycle. Every gate's
enable comes from flops inside the tile. A port-driven enable on the result
chain's input flop would have saved about 0.05 mW in tile 0 and was not
made, because every hop input goes straight to a flop.

Scan
----

Every flop is a scan flop of the kit. Each tile has sixteen chains, eight
running north from ``scan_up_in[i]`` to ``scan_up_out[i]`` and eight running
south from ``scan_dn_in[i]`` to ``scan_dn_out[i]``. They are stitched by
location after the first global placement.

Each south chain starts at a select (AO22). Where ``tile_id`` is 15 it takes
the end of the tile's own north chain i, and in every other tile it takes
``scan_dn_in[i]``, so the chains of tile 15 turn inside the tile. The top
ties tile 15's ``scan_dn_in`` low and leaves its ``scan_up_out`` open. No
scan path therefore leaves a tile and enters it again. Such a path shares
the tile's clock tree, which flat timing credits and no timing model of the
tile can carry (run record "Project checks").

The top puts its own registers at the tail of each chain, so block chain i
runs from ``scan_in[i]`` up through tiles 0 to 15, down through tiles 15 to
0, and then through 168 or 169 of the top's registers and an AND gate with
``scan_en`` to ``scan_out[i]``. The gate holds ``scan_out`` low in functional mode, where
the last flop of a chain may be a register without a reset value: without
it, three scan outputs of the routed block were unknown for 6 to 47 cycles
after reset in the four-state simulation. The plan put the top's
registers at the head. They moved to the tail because the equivalence check
compares every tile input with the synthesized netlist at ``scan_en`` = 0,
where ``scan_in[i]`` drives tile 0's ``scan_up_in[i]`` directly (run record
"Scan at the top"). The lengths of the eight block chains and the cycles of
one load are listed in *Tocantins-ISO integration notes*, Scan. SDFH flops
have only an inverted output, so a chain inverts or not by its length, and
the shift simulation takes each chain's parity from the layout.

``scan_en`` reaches every tile from the block port through a buffer tree in the
clock strip. It may change only at or after a rising edge of ``clk`` and at
least 9.6 ns before the next one, because synthesis and layout time its paths
over ten 1.0 ns cycles less the 400 ps input delay.

Spare cells
-----------

Both levels hold groups of spare cells, so that a functional fix after
tape-out can be made in the metal layers alone. Every group holds the same
cells, all in LVT. Inputs are tied to the group's own TIELO cell (net
``spare_g<NN>_low``) and outputs are left open. A TIEHI cell, whose output is
also open, gives an ECO a constant one. Each group sits at one point of a
regular lattice, in two abutted rows, and is locked in place and marked
dont_touch, so neither placement nor timing repair moves, resizes or
removes it. Instances are named ``spare_g<NN>_<kind>``, with the groups
numbered from the south-west corner, west to east and then north.

The mix follows the cells that the synthesized netlists use most, with the
kinds that an ECO needs besides. A rebuilt register takes the scan flop,
because every register of the block is one.

.. list-table:: Group mix (cells a group; uses in the synthesized netlist)
   :header-rows: 1
   :widths: 22 10 10 18 18 22

   * - Cell
     - Tile
     - Top
     - Tile netlist
     - Top netlist
     - Reason
   * - INVx1
     - 2
     - 2
     - 6,849
     - 1,149
     - most used
   * - AO32x1
     - 1
     - 1
     - 6,185
     - 133
     - window chain selects
   * - SDFHx1
     - 1
     - 1
     - 6,610 DFFHQNx1
     - 1,349 DFFHQNx1
     - the scan flop of every register
   * - OA22x2
     - 1
     -
     - 870
     - 0
     - tile logic
   * - AO21x1
     - 1
     -
     - 727
     - 46
     - tile logic
   * - OA222x2
     -
     - 1
     - 252
     - 208
     - top logic
   * - OAI22x1
     -
     - 1
     - 78
     - 115
     - top logic
   * - AND2x2
     - 1
     - 1
     - 409
     - 61
     - gating terms
   * - NAND2x1, NOR2x1
     - 1 each
     - 1 each
     - 149, 254
     - 41, 58
     - any function
   * - AOI21x1, OAI21x1
     - 1 each
     - 1 each
     - 51, 158
     - 3, 28
     - inverting complex gates
   * - XOR2x2
     - 1
     - 1
     - 125
     - 5
     - parity and compares
   * - BUFx2
     - 1
     - 1
     - 40
     - 0
     - repeater or delay
   * - TIELO, TIEHI
     - 1 each
     - 1 each
     -
     -
     - input ties, constant one

The tile holds 36 groups on a lattice of 12 by 3 points over its core, so
every cell of the tile, in every unit band, lies within 20 um (Manhattan,
centre to centre) of every cell of some group. They are added once the
clock tree is built and before timing repair, with detailed placement
making room around them. Added after global placement instead, they moved
the flops and gates enough for the tree builder to build another tree,
4 ps later at the latest flops. The tile's spares, ties aside, take
55.1 um2, 1.04% of its 5,288 um2 of standard cells (run tile_final_8), and
count in its utilization.

The top holds 15 groups in one row along the band below tile 0, which
holds all of its logic but the clock strip's. Every cell of the band lies
within 20 um of a whole group. The column tree's buffers, the ``scan_en``
buffers and the ``tile_id`` ties in the clock strip are left out of that
rule: they stand beside the column, 800 um from the band, and are repeaters
and ties that an ECO would not rebuild. The top's spares take 24.3 um2,
2.8% of its 867 um2 of standard cells (run top_final_7). They are placed after global placement, and the top's
register tree, built afterwards to the tiles' mean arrival, met it within
0.7 ps at SS and 2.1 ps at FF in the flow's estimate.

``make handoff`` lists every spare cell by instance, cell and place, and
``make handoff-check`` holds the lists to the routed DEFs, with the ties,
the open outputs, the 20 um spread and the 1% share.

Clocking a spare flop. An ECO joins the spare flop's clock pin to a leaf
net of the level's tree near its group: in the tile, the output of the
clock gate whose enable the new register needs, or the output of a leaf
inverter for a register that runs free. The flop then takes that net's
arrival, that of the flops already on it, which lie inside the 150 to
190 ps window. ``make handoff`` lists the nearest leaf nets of each kind for
every spare flop (``iso_tile_spare_clocks.txt``, from pin to pin). In the
tile every group has a gated leaf within 3.4 um and a free-running one
within 16.2 um (run tile_final_8). The top has no gates: its groups reach a
leaf of its register tree within 8.3 um in the middle of the band and
within 44.4 um at its ends (run top_final_7). In the trial ECO (run
record "Metal-only ECO trial") the joined spare flop read 169.5 ps from the
tile pin at SS, where the register that it replaced read 168.0 ps.

Scan. A spare flop is outside the chains and is listed as unscanned in the
scan trace. An ECO that rebuilds a register takes over its place in the
chain: the spare flop's ``SI`` and ``SE`` join the nets of the replaced
flop's, and its ``QN`` drives the replaced flop's output net, so the chain
keeps its length and inversion. A register that an ECO adds is spliced
into a chain between two neighbouring flops, and two such registers in one
chain keep its inversion.

The ECO itself is a stage of the flow (integration notes, Metal-only
ECOs).

Power grid
----------

The tile uses M1 to M5. The M1 and M2 rails follow the rows, and M5 straps run
north to south across the full height, alternating VDD and VSS. These M5
straps are the tile's supply pins. The tile has no metal above M5.

The top routes signals on M1 to M7. Its band and clock strip have rails and M5
straps like a tile's. M8 and M9 carry only the supply grid, across the whole
block, and via stacks through M6 and M7 join them to the tiles' M5 straps and
to the top's own straps. The block's supply is taken from its M9 straps.

The static IR drop is limited to 3% per rail. The drops of the two levels add,
so the budget is split between them:

.. list-table:: IR-drop budget per rail
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Share
     - Path
   * - tile
     - 1%
     - from its M5 supply pins to its cells
   * - top
     - 2%
     - from the M9 sources to the tile pins and the top's own cells

Strap widths and pitches are set in the power grid scripts. The drops are
planned figures until a routed run measures them.

Threshold voltages
------------------

Cells are LVT, flops included. SLVT cells are allowed on the critical paths,
up to 28% of the cells at each level, and no other threshold voltage is used.
We expect the sorter's compare-exchange layers and the window stage's delta-R
and cone-sum logic to take most of them. The clock trees are the exception:
an LVT tree put the tile's flops 300 to 330 ps behind its pin, far outside
the window of 150 to 190 ps, so the tile's tree and clock gates are SLVT,
and so are the chain and tree of the top's registers, which must slow down
from FF to SS as the tile's tree does to stay at the block's mean arrival
(run records "Tile clock tree" and "Column clock tree of the top"). The
routed block of release 1.1 has 9.1% SLVT cells (``make vt-mix``).

Sign-off levels
---------------

The tile is signed off first, then the top, which needs the tile's pass on the
same GDS and RTL.

.. list-table:: Sign-off levels
   :header-rows: 1
   :widths: 10 35 25 30

   * - Level
     - Design
     - Configuration
     - Limits
   * - tile
     - ``designs/iso_tile.json``, tested in place by the top's testbench
     - ``signoff/iso_tile.toml``
     - ``signoff/iso_tile.limits.toml``, 1% IR drop, M5 as top layer
   * - top
     - ``design.json`` (``iso_top``, sixteen tiles as macros)
     - ``signoff/iso_top.toml``
     - ``signoff/iso_top.limits.toml``, port budgets, 2% IR drop, M7 for
       signals and M9 for supply, the latency and throughput goals

The project's own scripts measure what the sign-off command does not:

- clock insertion (at most 595 ps) and skew across both levels
- the tile pin-to-flop window of 150 to 190 ps on every flop
- utilization and the SLVT share
- flat timing at SS and FF against the tile's Liberty models, within 10 ps on
  every tile-boundary path
- the pin match on every tile edge
- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset

Figures in the sections from Sizes on that a table or sentence calls planned
or estimated were set before the runs; the measured ones name the run or
check that gave them, and the run records hold the rest.
