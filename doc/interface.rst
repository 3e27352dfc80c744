Tocantins-ISO interface
=======================

Tocantins-ISO flags the isolated candidates of one Level-1 event. It takes the
event's tracks and candidates from two 64-bit links, computes for every
candidate the sum of track pT in a cone around it, and returns one result word
a candidate slot on a single 64-bit output stream. This note gives everything
that can be seen at the block ports and in the registers. The internal
structure is in the specification.

One clock (``clk``) runs the whole block. Every rising edge is one cycle, and
every input is sampled on the rising edge.

Block ports
-----------

All ports sit on the south edge of the block.

================ ===== ===== ===================================================
Port             Dir   Width Description
================ ===== ===== ===================================================
``clk``          in    1     1.0 GHz in functional mode, 100 MHz in scan shift
``rst_n``        in    1     Synchronous reset, active low
``link0_data``   in    64    Link 0 word
``link0_valid``  in    1     Link 0 word is valid
``link0_soe``    in    1     Link 0 word is a frame header (start of event)
``link1_data``   in    64    Link 1 word
``link1_valid``  in    1     Link 1 word is valid
``link1_soe``    in    1     Link 1 word is a frame header
``out_data``     out   64    Output word
``out_valid``    out   1     Output word is valid
``scan_en``      in    1     Scan shift enable, 0 in functional mode
``scan_in``      in    8     Scan chain inputs
``scan_out``     out   8     Scan chain outputs
================ ===== ===== ===================================================

A link word is ignored when its ``valid`` is low. ``soe`` is read only with
``valid`` high.

Data formats
------------

Quantities
~~~~~~~~~~

========== ============================= ===================================
Field      Format                        Unit
========== ============================= ===================================
pT         14 bits unsigned              0.25 GeV
eta, phi   10 bits two's complement      pi/512
type       2 bits (candidate types 0-3)
radius     13 bits unsigned, squared     (pi/512)^2
cone sum   16 bits unsigned, saturating  0.25 GeV
ratio      8 bits unsigned               1/256
========== ============================= ===================================

Phi is periodic. The phi difference of a track and a candidate is
``dphi = ((phi_track - phi_cand + 512) mod 1024) - 512``, in the range -512 to
511. The eta difference is ``deta = eta_track - eta_cand``.

Object word
~~~~~~~~~~~

Each slot of a frame carries one object word.

======= ======= ==============================================================
Bits    Field   Description
======= ======= ==============================================================
63:62   kind    0 null, 1 track, 2 candidate, 3 reserved (read as null)
61:36   \-      ignored
35:34   type    candidate type, ignored for tracks
33:20   pt      pT
19:10   eta     eta
9:0     phi     phi
======= ======= ==============================================================

Frame header word
~~~~~~~~~~~~~~~~~

======= ======= ==============================================================
Bits    Field   Description
======= ======= ==============================================================
63:12   \-      ignored
11:0    bx      bunch-crossing number, copied to the output header
======= ======= ==============================================================

Links and frames
----------------

Each link carries one event as a frame of 129 consecutive valid words: a header
word with ``soe`` high, then exactly 128 object slots with ``soe`` low. Unused
slots carry null objects. Frames on one link start at least 150 cycles apart,
and the two headers of one event arrive within 8 cycles of each other, on
either link first.

The block aligns the two links. Slot i of link 0 and slot i of link 1 are
handled together, link 0's object first. The last input word of an event is
slot 128 of the link whose header came later (either link when both came in the
same cycle). Every latency below is counted from the cycle in which that word
is sampled.

Frame errors
~~~~~~~~~~~~

Each of the following cancels the event:

- a link's ``valid`` is low, or its ``soe`` high, in one of its 128 slots (a
  short frame)
- a link's ``valid`` is high in the cycle after its slot 128 (an over-long
  frame)
- a header arrives on a link fewer than 150 cycles after that link's previous
  header
- the second header does not arrive within 8 cycles of the first

The first three count in the link's ``LINKn_BAD_FRAMES`` register. Every
cancelled event counts once in ``CANCELLED``, also when both links fail in the
same cycle. A cancelled event produces no output and counts neither in EVENTS
nor in TRUNCATED. The objects already sent up the column are discarded. Slot i
of a cancelled event reaches capture, and its drops count, when both links
delivered it before the cycle of the cancel. These drops set no drop flag,
neither in the cancelled event nor in the next one. Both links are judged in
every cycle together.

A cancel cuts only a frame that a link is in. A link that would be in the
Frame state below in the next cycle (the check after slot 128 included) moves
to Synchronizing instead, also when its header came in the cycle of the
cancel. The rest of a cut frame is therefore ignored. A link between frames
(Idle, Packet, or the cycle after a packet's data word) keeps its state, and a
packet on it goes on and is applied like any good packet between frames. For
example, a write whose header comes in the cycle of a cancel caused by the
other link, or in the cycle after it, is applied, and nothing counts in
``BAD_PACKETS``.

Some further rules settle the edge cases:

- ``soe`` high inside a frame is a short frame, and that word does not start a
  new frame.
- The event is cancelled in the cycle of the first header + 9 when the second
  header has not come. A header in that cycle belongs to the cancelled event.
- Every header taken outside a frame becomes its link's previous header for
  the spacing check, also an early one. Reset clears this history. An early
  header opens an event that is cancelled at once.
- An early header on a link whose frame has ended, while the other link's
  frame of the running event still runs, opens no event of its own. It
  cancels the running event, and CANCELLED counts one.

Link states
~~~~~~~~~~~

Each link receiver is in one of four states.

============== ==============================================================
State          Behaviour
============== ==============================================================
Synchronizing  After reset, and when a cancel cuts the link's frame. A header
               starts a frame. A cycle with ``valid`` low moves to Idle.
               Other valid words are ignored and not counted.
Idle           A header starts a frame. A valid word with kind 3 and ``soe``
               low is a packet header. Any other valid word counts in
               ``BAD_PACKETS`` and moves to Synchronizing.
Packet         The packet's data word is expected in the next cycle.
Frame          Slots 1 to 128, then the check of the following cycle.
============== ==============================================================

A packet must follow a cycle in which its link's ``valid`` was low. The cycle
that follows a good frame's slot 128 counts as that cycle. Any valid word
other than a header directly after a packet's data word counts in
``BAD_PACKETS`` once and moves the link to Synchronizing. A header may follow a
packet directly.

Configuration packets
---------------------

A packet is two consecutive valid words on one link, between frames: a packet
header with kind 3 and a data word. The data word is required for reads too,
and its content is then ignored.

Packet header:

======= ======= ==============================================================
Bits    Field   Description
======= ======= ==============================================================
63:62   kind    3
61:60   op      0 write, 1 read, 2 and 3 invalid
59:58   target  0 one tile, 1 all tiles, 2 the top, 3 invalid
57:54   tile    tile number for target 0
53:48   \-      ignored
47:40   addr    register address
39:0    \-      ignored
======= ======= ==============================================================

Packet data word: bits 15:0 are the write data. Other bits are ignored.

The following packets are dropped and count in ``BAD_PACKETS``: op 2 or 3,
target 3, a read to all tiles, and a packet whose data word is missing (valid
low in the next cycle) or is a header. In the last case the header starts a
frame as usual.

A write to an address that is not writable at its target is ignored and not
counted. A read of an address that does not exist at its target returns 0. The
tile field is ignored for targets 1 and 2.

Order of commands
~~~~~~~~~~~~~~~~~

Commands are applied in the order of their data words. When both links
deliver a data word in the same cycle, link 0's command is applied first and
link 1's second. This fixes every case in which requests meet on one register:

- Two writes to one register: the later one stays.
- A write to all tiles and a write to one tile in the same cycle: link 0's
  first, so link 1's value stays.
- A read and a write of one register in the same cycle: the read on link 0
  returns the old value, the read on link 1 the new one.
- Reads of one target on both links in the same cycle: the order of their
  replies is given under Replies. With two replies of that target waiting,
  either of the two reads may be the one dropped.

When writes take effect
~~~~~~~~~~~~~~~~~~~~~~~

Every tile keeps a shadow copy and an active copy of its configuration
registers. A write changes the shadow copy. The active copy is loaded from the
shadow copy when an event starts, which is the cycle of that event's later
header. A write whose data word arrives before the later header of an event
therefore applies to that event and every event after it. A write whose data
word arrives later applies from the next event on. For a data word in the same
cycle as the later header the choice between the two is free. An event in flight keeps
the values that were active when it started until its last result leaves.

Reads return the shadow copy.

Registers
---------

Tile registers
~~~~~~~~~~~~~~

Every tile has the registers below. Tile k means the tile with ``tile_id`` k,
which the top sets to its place in the column (tile 0 at the south end, lowest
eta).

======= ============ ==== ==== ============== ===================================
Addr    Name         Bits Acc  Reset          Description
======= ============ ==== ==== ============== ===================================
0x00    ETA_LO       10   RW   B(k)           Lowest eta captured, signed
0x01    ETA_HI       10   RW   see below      Highest eta captured, signed
0x02    INNER_R2     13   RW   0              Inner radius squared
0x03    OUTER_R2     13   RW   2391           Outer radius squared
0x04    RATIO0       8    RW   64             Isolation ratio of type 0
0x05    RATIO1       8    RW   64             Isolation ratio of type 1
0x06    RATIO2       8    RW   64             Isolation ratio of type 2
0x07    RATIO3       8    RW   64             Isolation ratio of type 3
0x10    TRACK_DROPS  16   RO   0              Tracks dropped by capture
0x11    CAND_DROPS   16   RO   0              Candidates dropped by capture
0x12    TRUNCATED    16   RO   0              Results with the truncated flag
0x13    READ_DROPS   16   RO   0              Reads dropped for lack of room
0x14    EVENTS       16   RO   0              Events closed by the tile
======= ============ ==== ==== ============== ===================================

The strip bounds cover ``|eta| < 2.4`` in sixteen strips of 0.3. B(k) is
``round((-2.4 + 0.3 k) * 512 / pi)``:

== ===== == ===== == ===== == ===== == =====
k  B(k)  k  B(k)  k  B(k)  k  B(k)  k  B(k)
== ===== == ===== == ===== == ===== == =====
0  -391  4  -196  8  0     12 196   16 391
1  -342  5  -147  9  49    13 244
2  -293  6  -98   10 98    14 293
3  -244  7  -49   11 147   15 342
== ===== == ===== == ===== == ===== == =====

The reset value of ETA_HI is B(k+1) - 1 for tiles 0 to 14 and 391 for tile 15,
so that the strips tile eta from -391 to 391 without a gap or overlap. Objects
with eta below -391 or above 391 are captured by no tile.

The counters saturate at 0xFFFF. Writes to them are ignored. Reads return the
written bits zero-extended (a negative ETA_LO reads as its 10-bit pattern).

A counter read includes every event and every error whose last input word
came at least 200 cycles before the read's data word, and nothing that comes
after the data word. What happens in between may or may not be included.

Top registers
~~~~~~~~~~~~~

======= ================= ==== ==== ===== ===================================
Addr    Name              Bits Acc  Reset Description
======= ================= ==== ==== ===== ===================================
0x00    SCRATCH           16   RW   0     Free for link tests
0x10    LINK0_BAD_FRAMES  16   RO   0     Frame errors on link 0
0x11    LINK1_BAD_FRAMES  16   RO   0     Frame errors on link 1
0x12    CANCELLED         16   RO   0     Events cancelled
0x13    BAD_PACKETS       16   RO   0     Packets dropped
0x14    READ_DROPS        16   RO   0     Reads of the top dropped for lack of room
0x15    EVENTS            16   RO   0     Events accepted (not cancelled)
======= ================= ==== ==== ===== ===================================

SCRATCH takes effect at once. The counters saturate at 0xFFFF.

Isolation
---------

Capture
~~~~~~~

Tile k captures every track (kind 1) and candidate (kind 2) whose eta lies in
ETA_LO to ETA_HI inclusive, using its active copy. It keeps the first 12
tracks and the first 4 candidates of an event in the order of arrival (slot 1
first, link 0 before link 1 in the same slot). A further track counts in
TRACK_DROPS, a further candidate in CAND_DROPS. Drops count as they happen,
also in an event that is later cancelled.

Drop flag
~~~~~~~~~

The counters are cumulative, saturate and are read long after the event, so
each result word also carries a drop flag (bit 16, ``dropped``). Tile k sets
it in all four of its result words of an event, slots with and without a
candidate alike, when its capture took an object of that event by its strip
bounds and found no free place for it: a 13th track or a 5th candidate,
including one in the event's last slot. Otherwise the flag is zero.

The flag is defined by the event's capture alone:

- It is set whether or not TRACK_DROPS or CAND_DROPS has saturated.
- It never carries into another event, at every window depth and at any
  event spacing down to the 150-cycle minimum. An event without drops has
  the flag clear, also right after an event with drops.
- A drop in a cancelled event, or in an event cut short by a reset, does
  nothing to the flag of the next event.

Drops in a neighbour tile are not flagged in this tile's words, since the
tile edge carries no neighbour's flag. Tile k's cone sums also miss the tracks
that tile k-1 or k+1 dropped, because the track list holds only the tracks
that each tile kept. A result of tile k can therefore be incomplete while its
own flag is clear, but only when the flag of tile k-1 or k+1 is set in the
same frame.

Order of objects
~~~~~~~~~~~~~~~~

Tracks and candidates are ordered by phi, then eta, then pT, each ascending
and signed where the field is signed. Candidates are further ordered by type.
Only identical objects compare equal, and they can be exchanged without
changing any result.

Track list
~~~~~~~~~~

The track list of tile k holds its own captured tracks and those of tiles k-1
and k+1 (tile 0 has no south neighbour and tile 15 no north one), at most 36
tracks, in the order above. N is its length.

Window
~~~~~~

A candidate's window is the set of tracks of its list with ``|dphi| <= 63``.
W is their number. The window is read in circular phi order from
``phi_cand - 63``: tracks are ranked by ``(phi_track - phi_cand + 63) mod
1024``, then by eta and pT. Only the first 2D tracks of the window in that
order are considered, where D is the window depth (``WINDOW_DEPTH``, 12). When
W is greater than 2D, the candidate's result is flagged as truncated.

Cone sum
~~~~~~~~

For each considered track:

- ``adeta = min(|deta|, 63)`` and ``adphi = min(|dphi|, 63)``
- ``dr2 = adeta^2 + adphi^2``, at most 7938
- the track is in the cone when ``INNER_R2 < dr2 <= OUTER_R2``

The cone sum is the sum of the pT of the tracks in the cone, saturated at
65535. With INNER_R2 = 0 a track at exactly the candidate's eta and phi
(dr2 = 0) is not in the cone. Saturation of ``|deta|`` at 63 means that a track more than 63 units away
in eta counts as if it were exactly 63 away.

Because the list holds only the own strip and its two neighbours, a cone wider
than about one strip in eta (48 units) does not see tracks two strips away.

Decision
~~~~~~~~

A candidate is isolated when ``sum * 256 <= pt * RATIOt``, with t its type.
INNER_R2, OUTER_R2 and the ratios are taken from the active copy of the tile
that owns the candidate, as it was when the event started.

Output
------

Output words
~~~~~~~~~~~~

``out_valid`` marks each output word. There are three kinds, told apart by
bits 63:62.

Event header (kind 0):

======= ======= ==============================================================
Bits    Field   Description
======= ======= ==============================================================
63:62   kind    0
61:24   \-      zero
23:12   bx1     bx of link 1's header
11:0    bx0     bx of link 0's header
======= ======= ==============================================================

Result (kind 1):

======= ========== ===========================================================
Bits    Field      Description
======= ========== ===========================================================
63:62   kind       1
61:58   tile       tile number
57:56   slot       candidate slot, 0 to 3 in the order of objects
55      present    the slot holds a candidate
54      isolated   the candidate is isolated
53      truncated  the window held more than 2D tracks
52:51   type       candidate type
50:37   pt         candidate pT
36:27   eta        candidate eta
26:17   phi        candidate phi
16      dropped    the tile's capture dropped an object of this event
15:0    sum        cone sum
======= ========== ===========================================================

A slot without a candidate has present, isolated, truncated, type, pt, eta,
phi and sum all zero, and the same ``dropped`` as the tile's other slots.

The ``dropped`` field is new in release 1.3. Earlier releases give bit 16 as
zero in every result word.

Reply (kind 2):

======= ========== ===========================================================
Bits    Field      Description
======= ========== ===========================================================
63:62   kind       2
61:58   tile       tile number, 0 for the top
57      top        the reply comes from the top's registers
56:48   \-         zero
47:40   addr       register address
39:32   \-         zero
31:0    data       register value, zero-extended
======= ========== ===========================================================

Output frame
~~~~~~~~~~~~

Every event that is not cancelled gives one output frame of 65 words in 65
consecutive cycles: the event header, then 64 results in the order tile 0
slots 0 to 3, tile 1 slots 0 to 3, and so on to tile 15. The header is on
``out_data`` from edge L + LATENCY, where edge L samples the event's last
input word and

    LATENCY = 60 + 4 D = 108 cycles at D = 12.

The latency is the same for every event, whatever it contains.

Replies
~~~~~~~

Every read that is not dropped gives exactly one reply. Replies leave in
cycles outside every output frame. Replies of one tile, or of the top, leave
in the order of their reads. Of two reads in the same cycle, either reply may
leave first. The order of replies from different tiles is not specified, nor
is the time of a reply within the bounds below. A tile holds at most two
replies that have not left yet. A read that reaches a tile, or the top, while
two of its replies are waiting is dropped and counts in that tile's (or the
top's) READ_DROPS. A reply leaves within 200 cycles of its read, plus 65
cycles for every output frame that overlaps the 200 cycles after the read.

A reply of the top leaves at least 3 cycles after its read's data word, and a
reply of tile k at least 3 + 3k cycles after it.

Replies wait while an output frame passes the tile. When H is the cycle in
which an output header leaves, a read whose data word arrives from H + 5 to
H + 10 (to any tile or the top), or from H + 5 to H + 20 (to tiles 0 to 3 or
the top), finds the replies of earlier reads of that tile in the same interval
still waiting. A third such read is therefore dropped.

Throughput
~~~~~~~~~~

The block takes one event every 150 cycles without a stall, and an event's
result frame never depends on the traffic before or after it.

Reset
-----

``rst_n`` is sampled on every rising edge. Let edge r be the last edge at
which ``rst_n`` is sampled low. The block is in reset until edge r + 18, and
however short the pulse, it is in reset for at least 18 cycles. While the
block is in reset:

- link words are ignored, and the word sampled at edge r + 19 is the first
  one accepted
- every register returns to its reset value, both copies of the configuration
  included, and every event and reply in flight is discarded
- ``out_valid`` is low from the first edge after ``rst_n`` is first sampled
  low, and stays low until the first frame or reply after reset

After reset both links are in the synchronizing state, so a header sampled at
edge r + 19 starts a frame, while the rest of a frame that was cut by the reset
is ignored. No drop before the reset sets the drop flag of an event after it.

Let e be the edge that first samples ``rst_n`` low. Output words up to edge e
leave as they would without the reset, and nothing leaves from edge e + 1 on.
An event whose header would leave at e + 1 or later is discarded, and so is
every reply that has not left by then. A frame that has started by edge e is
cut after the word of edge e.

The block has a single clock and a single reset. There is no partial reset.

Scan
----

With ``scan_en`` high every flop of the block is in one of eight scan chains,
from ``scan_in[i]`` to ``scan_out[i]``. Each chain runs up the column through
every tile, back down, and then through the top's own flops. Chains shift on
the rising edge at up to 100 MHz. The length of each chain, and whether it
inverts, are given in *Tocantins-ISO integration notes*, Scan.
In functional mode ``scan_en`` must be low, and ``scan_out`` is then low:
each chain ends on an AND gate with ``scan_en`` ahead of its output buffer.
A scan load leaves every register in an arbitrary state, including the
registers that are only loaded behind a valid, so the return to functional
mode must be followed by a reset (``rst_n`` low) before the first frame.
