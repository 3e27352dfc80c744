Tocantins-ISO integration notes
===============================

Tocantins-ISO is one of the six isolation blocks of the correlator. It takes
one event every 150 cycles from two 64-bit links and returns, 108 cycles after
the event's last input word (at a window depth of 12), one frame of 65 words
on a single 64-bit output stream. Inside, sixteen hardened tiles stand in one
column above a small top level. These notes give what the chip team needs to
place, clock, power and time the block. The behaviour at the ports is
specified in *Tocantins-ISO interface*, and the structure, floorplan and
clocking in *Tocantins-ISO specification*.

The sizes and delays below are measured on the routed block of release
1.4, each with the run or check that gave it: the layouts of runs
tile_final_9 and top_final_9, the sign-off runs tile_signoff_9 and
top_signoff_9 and the project's checks on them. The run records in the
repository hold the details.

Changes in release 1.4
----------------------

Release 1.4 repairs the drop flag at window depth 20 and the link receivers
after a cancel, and is a new layout of both levels:

- Result bit 16. The tile holds the flag with the rest of its result word,
  and the flag stays with its event at every window depth (interface note,
  Drop flag).
- Packets. A cancel cuts only a frame that a link is in, and a good
  configuration packet on the other link is applied (interface note, Frame
  errors).
- Layout. Both levels are placed and routed anew from the sources, not by an
  ECO of release 1.3, and every hand-off view is built from that layout.
  The outline and every pin of the block and the tile are those of release
  1.0 (``make handoff-check``). The block's mean clock arrival at its
  registers moves from 477.8 to 484.0 ps at SS and from 330.8 to 333.1 ps
  at FF, and the correlator's balance must follow it (see Clock).
- Scan. The chains are stitched anew. Against release 1.3, chains 1 and 6
  grow from 13,497 to 13,513 flops and chain 4 shrinks from 13,529 to
  13,513. A load is sized from the table under Scan.
- Power. The block draws 80.7 mW on the workload at TT instead of 78.0 mW,
  because the tile's new clock tree is larger (see Supply).

Changes in release 1.3
----------------------

Release 1.3 is a drop-in for release 1.2, made as a metal-only ECO of its
routed tile. The outline, the ports and every pin of the block and the
tile keep the name, layer and place of release 1.0 (``make
handoff-check``), and every cell, fill included, stays where release 1.2
placed it. What changed for the chip team:

- Result bit 16. Every result word now carries ``dropped``, set in all
  four words of tile k when tile k's capture dropped a track or a
  candidate of that event (interface note, Drop flag). Drops in a
  neighbour tile are not flagged in this tile's words. All other bits,
  headers, replies, counters, the latency of 108 cycles and the event
  interval are those of release 1.2.
- Masks. The tile's V1, M2, V2, M3, V3, M4, V4 and M5 change, in every
  tile of the block, and no other layer does. M1 and everything below it
  are release 1.2's. ``make mask-changes`` compares the GDS of both
  releases by an XOR of merged shapes on every layer (``mask_changes.txt``
  in the hand-off of release 1.3):

  ======== ============================= ===============================
  Layer    Tile, difference polygons     Block, difference polygons
  ======== ============================= ===============================
  V1       282                           4,512
  M2       658                           10,528
  V2       1,096                         17,536
  M3       799                           12,784
  V3       588                           9,408
  M4       444                           7,104
  V4       356                           5,696
  M5       173                           2,768
  ======== ============================= ===============================

- Views. The tile's GDS, netlist, SPEF and Liberty models are new, and so
  are the block's GDS, netlist and SPEF, which hold the new tile. Both
  LEFs, the block's DEF and the block's constraints are those of release
  1.2.
- Scan. Chain ``dn4`` of every tile holds two more flops (419), so the
  block's chain 4 is 32 flops longer. Its inversion is unchanged.
- Spares. The ECO used 14 spare cells of groups 2, 6, 7 and 11 in every
  tile. The hand-off's spare list marks them and counts what is left in
  each group. The top's spares are all unused.

The figures of release 1.3 come from the sign-off runs
tile_eco_signoff_1 and top_eco_signoff_1 and the project's checks on them
(run record "Release 1.3: the drop flag by a metal-only ECO"):

- tile setup +43.7 ps at SS and hold +7.6 ps at FF (release 1.2: +43.9 and
  +7.6), top setup +169.6 ps and hold +8.3 ps
- tile pin to flop 157.3 to 183.6 ps at SS in every tile, the two new
  flops at 165.3 to 166.3 ps, block insertion 464.1 to 493.1 ps
- the tile's models within 3.8 ps of flat timing at SS and FF in both modes
- 4.62 mW a tile and 78.03 mW the block on the workload at TT
  (release 1.2: 4.61 and 77.9)

Changes in release 1.2
----------------------

Release 1.2 is a drop-in for release 1.1 that can take a functional fix in
the metal layers alone. The outline, the ports and every pin of the block
and the tile keep the name, layer and place of release 1.0, which ``make
handoff-check`` checks. What changed for the chip team:

- Spare cells. Each tile holds 36 groups of 13 spare cells and each top 15
  groups (specification, Spare cells), with their inputs tied low, their
  outputs open, and their places fixed. ``make handoff`` lists every spare
  cell by instance, cell and place (``iso_tile_spares.txt``,
  ``iso_top_spares.txt``) and, for every spare flop, the nearest leaf clock
  nets (``*_spare_clocks.txt``). See Metal-only ECOs.
- Hold padding. Hold repair in the tile now uses the library's hold
  buffers (HB1xp67 to HB4xp67), which pay for the spares' area (area
  record, Release 1.2). The tile's netlist, SPEF and Liberty models are new,
  so use those of this release together.
- Power. The block draws 77.9 mW on the workload at TT instead of
  80.1 mW, and a tile 4.61 mW instead of 4.76 mW (see Supply). Each tile
  is counted at tile 0's figure.
- Scan. The spare flops are scan flops outside the chains, so the chains
  keep their lengths and inversion.

The RTL is that of release 1.1, and the behaviour at the ports is
unchanged. The locked testbench passes bit for bit on the new layout.

Metal-only ECOs
---------------

A fix that the spares can build is made on the released routed database
by the flow's ECO stage, as a flow variant of its own:

#. Write a patch, one edit a line: ``net NET``, ``disconnect INST/PIN
   NET``, ``connect INST/PIN NET`` and ``rename INST NAME``. Each
   ``disconnect`` names the net that the pin is on, so a patch made for
   another layout stops at once. ``make eco-candidates`` lists the
   registers whose input cone a nearby group can rebuild, and drafts a
   patch for one of them with ``DRAFT_REGISTER`` and ``DRAFT_PATCH``.
#. Join a rebuilt register's clock pin to the leaf net that the spare
   clock list gives: the output of the clock gate with the enable it needs,
   or a free-running leaf. Give it the replaced flop's ``SI`` and ``SE``
   nets and output net, and swap the two cells' names, so that the
   equivalence checks pair it with the RTL register and the chain keeps its
   length. Tie the inputs of every cell that leaves the logic to the
   group's ``spare_g<NN>_low`` net.
#. ``make eco-trial ECO_START=FOLDER ECO_PATCH=FILE ECO_VARIANT=NAME``
   applies the patch, routes the touched nets again on M2 to M5 and writes
   the GDS. The cells, fill included, keep their places.
#. ``make eco-trial-signoff`` runs the sign-off command with
   ``signoff/iso_tile_eco_trial.toml``, whose frozen check holds the ports, pins,
   outline and every cell of the release. Only the wiring from the cells'
   pins up to M5 may change.

The trial ECO of release 1.2 rebuilt a counter bit of the tile's
configuration and its logic from four spare gates and a spare flop, and
passed the whole sign-off run with the frozen check (run record
"Metal-only ECO trial"). The top's spares are listed and checked in the
same way, but no top ECO has been tried.

Release 1.3 was made this way, with its own targets, on release 1.2's routed
tile. Its patches and scripts stay in the repository for reference and run
at commit e6e1f4f, outside the build, because the sources now hold the drop
flag and make builds both levels anew (specification, RTL freeze):

- ``eco/`` holds the patches of the sources (``rtl.patch``, ``model.patch``,
  ``bench.patch``), the netlist patch for release 1.2's routed tile
  (``iso_tile_layout.patch``), the fingerprint of release 1.2's layouts and
  the planted faults of the flag.
- ``flow/eco.tcl`` is the ECO stage, which ``make eco-trial`` also runs.
- ``scripts/layout_fingerprint.py`` matches rebuilt layouts with the
  fingerprint, and ``scripts/mask_changes.py`` lists the mask changes.
- ``signoff/iso_tile_eco.toml`` and ``signoff/iso_top_eco.toml`` hold the
  locked limits, a frozen table against release 1.2, the power goals and
  the planted faults of the flag.

A register that an ECO adds, rather than rebuilds, is renamed to the
RTL's name, so the frozen check counts it as one cell removed and one
added at the same place and of the same kind.

Changes in release 1.1
----------------------

Release 1.1 is a drop-in for release 1.0 with less power. The outline, the
ports and every pin of the block and the tile have the same name, layer and
place, so the release 1.0 LEFs' pins stand. ``make handoff-check`` compares
the new LEFs' pins with tables written from the release 1.0 LEFs. What
changed for the chip team:

- Power. The block draws 80.1 mW on the workload at TT instead of
  119.1 mW, and a tile 4.76 mW instead of 7.20 mW (see Supply).
- Liberty. The tile's tree is new, so the tile pin to flop insertion, the
  clock-to-output arcs and the setup and hold figures at the tile pins of
  the three models differ from release 1.0. Use the models of this release
  with its netlist and SPEF.
- Clock balance. The block's mean arrival at its registers moved from
  476.0 to 477.5 ps at SS and from 329.9 to 330.7 ps at FF, and the
  hand-off constraints' reference pins follow it (see Clock).
- Scan. A return from scan shift to functional mode must be followed by a
  reset, as the interface note (Scan) states. Release 1.0 needed the same.

The behaviour at the ports is unchanged: the release 1.0 and 1.1 RTL give
the same outputs in every cycle on every testbench case (``make
lockstep`` at release 1.1).

Outline
-------

The block is 210.816 um wide and 882.90 um tall. The sixteen tiles stand in
one column above a band of top-level logic, with a clock strip of standard
cell rows along the west side of the column. Every port sits on the south
edge of the band, and ``clk`` enters at the south-west corner, at the foot of
the clock strip. The pin positions and layers are those of the block's LEF,
which ``make handoff-check`` holds to the routed DEF pin by pin.

The block uses M1 to M7 for signals and M8 and M9 for its supply grid, so no
chip wiring can cross it.

Abutment
--------

The tiles are identical and placed upright, so the north pins of tile k meet
the south pins of tile k+1 straight across the channel.

.. list-table:: Column geometry (top_final_9)
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Value
     - Why
   * - tile
     - 203.04 x 50.76 um
     - the outline for 54% utilization, four to one
   * - tile pitch
     - 54.00 um
     - a multiple of 2.16 um: whole row pairs and M4 tracks
   * - channel between tiles
     - 3.24 um
     - plain, no cells (limit 10 um)
   * - tile height
     - 188 rows of 0.27 um
     - an even count, so both edges carry the same rail
   * - tile width
     - 470 x 0.432 um
     - whole sites (0.054 um) and M5 tracks (0.048 um)

Each edge has 261 signal pins on M5, each north pin at the same x offset as
its south partner. ``make pin-match`` checks every pin of the tile's LEF
against its partner and every abutting pair of tiles in the routed top:
every pin matches, on one net with its partner and wired straight across the
channel. Tile 15's north pins are left open, but for ``dn_in_*``,
``nbr_n_in_*`` and ``scan_dn_in``, which the top ties low.

Ports
-----

The budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin, because the correlator balances every block's registers
to one arrival. Inside the block this leaves 570 ps from an input port to a
register and 420 ps from a register to an output port. Every input is assumed
driven by a BUFx4 (LVT) and every output loaded with 5 fF. Outputs leave from
a flop through one buffer.

.. list-table:: Block ports
   :header-rows: 1
   :widths: 24 8 8 18 42

   * - Port
     - Dir
     - Width
     - Budget outside (ps)
     - Use
   * - ``clk``
     - in
     - 1
     - \-
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - 400
     - synchronous reset, active low
   * - ``link0_data``, ``link1_data``
     - in
     - 64
     - 400
     - link words
   * - ``link0_valid``, ``link1_valid``
     - in
     - 1
     - 400
     - link word valid
   * - ``link0_soe``, ``link1_soe``
     - in
     - 1
     - 400
     - frame header (start of event)
   * - ``out_data``
     - out
     - 64
     - 550
     - event headers, results and replies
   * - ``out_valid``
     - out
     - 1
     - 550
     - output word valid
   * - ``scan_en``
     - in
     - 1
     - 400
     - low in functional mode
   * - ``scan_in``
     - in
     - 8
     - 400
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 550
     - scan chain outputs, low while ``scan_en`` is low

In scan shift every port has 4.0 ns of input and output delay, 40% of the
10 ns period. On the hold side the constraints take every minimum delay as 0
from the mean arrival.

Clock
-----

The block has a single clock domain. The clock enters at the south-west
corner, runs up the clock strip in a balanced column tree to one pin on the
west edge of each tile, and reaches every flop through the tile's own tree.

.. list-table:: Clock figures (``make clock-report`` on top_signoff_9)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - SS
     - FF
   * - insertion, ``clk`` pin to every flop
     - 595 ps
     - 471.5 to 497.6 ps
     - 323.2 to 350.1 ps
   * - tile ``clk`` pin to every flop of the tile
     - 150 to 190 ps (SS)
     - 165.6 to 189.1 ps
     - 112.9 to 136.8 ps
   * - mean arrival at the block's registers
     - \-
     - 484.0 ps
     - 333.1 ps
   * - the top's registers against that mean
     - \-
     - -4.8 ps
     - -4.1 ps
   * - skew within a tile
     - 80 ps
     - 22.7 ps
     - 23.3 ps
   * - skew across the block
     - 100 ps
     - 26.1 ps
     - 26.9 ps

The correlator balances its six blocks to one arrival at their registers,
within the 595 ps that the clock may take to the farthest flop. The figure to
balance to is the block's mean arrival: 484.0 ps at SS and 333.1 ps at FF
from the ``clk`` pin. The port budgets count from that mean, and each
hand-off constraint file names the register whose arrival stands for it
(``-reference_pin``).

Supply
------

VDD and VSS are taken from the block's M9 straps, which cover the whole
block; the chip's grid joins them from above. The static IR drop is limited
to 3% a rail from those straps down to the cells, shared as 2% in the top's
grid and 1% inside each tile. The sign-off runs measured the drops below on
the workload at TT. Any drop in the chip's grid above the M9 straps comes on
top.

.. list-table:: Static IR drop and power (sign-off, workload, TT)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - VDD
     - VSS
     - Power
   * - tile, from its M5 pins (tile_signoff_9)
     - 0.26%
     - 0.25%
     - 4.79 mW
   * - block, from the M9 straps (top_signoff_9)
     - 1.44%
     - 1.31%
     - 80.7 mW

Timing the block
----------------

The block has no timing model of its own. The chip times it from the
block's routed netlist and SPEF, with each tile instance as the tile's
Liberty model at SS, TT or FF, and with the block's constraint file of the
mode and corner. On the sign-off run of the top (top_signoff_9) every
path meets timing at every corner in both modes:

.. list-table:: Block slack on the tile models (top_signoff_9)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +195.3
     - +309.7
     - +353.7
   * - hold, func
     - +29.7
     - +16.3
     - +9.4

The models agree with flat timing of the whole block (the top's and every
tile's netlist and parasitics) on every tile-boundary pin. ``make
flat-timing`` compares the worst setup and hold slack through each of the
8,432 tile pins: within 3.3 ps (setup) and 2.5 ps (hold) at SS and FF, in
the functional and the shift mode, against a limit of 10 ps. Both views are
timed with the same constraints, those that the model view resolves, as in
the hand-off files. No scan path leaves a tile and enters it again, since
tile 15 turns its chains inside itself.

Inside the tiles, hold at FF was judged by the tile's own sign-off run
(+6.7 ps), and the flat block was compared at the tile pins only.

Reset
-----

``rst_n`` is synchronous and active low. A single low sample resets the
whole block, which then stays in reset for at least 18 cycles. Counting from
the last edge at which ``rst_n`` is sampled low, the first link word accepted
is the one sampled 19 edges later. ``out_valid`` goes low from the first edge
after ``rst_n`` is first sampled low, and stays low until the first frame or
reply after reset. A frame cut by the reset is ignored, and the links resume
at the next frame header. The Reset section of the interface note gives the
exact edges.

Configuration
-------------

After reset the block works without any configuration. The strip bounds come
from each tile's place in the column, the outer radius squared is 2391 and
every ratio is 64.

The configuration is changed by packets on either link, between frames. A
packet is a header word with kind 3 in bits 63:62, sent after a cycle with
``valid`` low, followed by one data word. It writes or reads one register of
one tile or of the top, or writes one register of every tile. A write takes
effect at the start of the next event, so an event in flight keeps its
values. A read gives one reply word (kind 2) on ``out_data``, outside every
output frame, and the sorter downstream must accept such words between frames.
Reads to all tiles are dropped. The Configuration packets and Registers
sections of the interface note give the formats and every register.

Scan
----

Every flop is a scan flop, and with ``scan_en`` high they form eight chains
from ``scan_in[i]`` to ``scan_out[i]``. Chain i runs up through north chain i
of tiles 0 to 15, turns inside tile 15, runs down through south chain i of
tiles 15 to 0, then through 168 or 169 of the top's registers and an AND
gate with ``scan_en`` to ``scan_out[i]``. ``scan_out`` is therefore low
while ``scan_en`` is low.

Chains shift at up to 100 MHz (10 ns period, timed in the shift mode). A
chain inverts by the parity of its length, since SDFH flops have only an
inverted output. The figures below are those of release 1.4, from ``make
scan-sim`` on the released block.

.. list-table:: Block scan chains (release 1.4, ``make scan-sim``)
   :header-rows: 1
   :widths: 30 40 30

   * - Chain
     - Flops
     - Inverts
   * - 0
     - 13,496
     - no
   * - 1
     - 13,513
     - yes
   * - 2
     - 13,496
     - no
   * - 3
     - 13,513
     - yes
   * - 4
     - 13,513
     - yes
   * - 5
     - 13,496
     - no
   * - 6
     - 13,513
     - yes
   * - 7
     - 13,513
     - yes
   * - all eight
     - 108,053
     - \-
   * - one load
     - 13,513 cycles, 135 us at 100 MHz
     - \-

``scan_en`` is held low in functional operation. It may change only while
the clock runs at the shift rate, at or after a rising edge of ``clk`` and
at least 9.6 ns before the next one, since synthesis and layout time its
paths over ten functional cycles (run record "Scan enable rule"). Both
testbenches assert that rule. The shift mode's constraint files give every
other port 4.0 ns of input and output delay.

Views
-----

The views below are handed over. The block has no timing model of its own,
and the tile's Liberty models stand in the block's netlist (see Timing the
block).

.. list-table:: Hand-off views (``make handoff``)
   :header-rows: 1
   :widths: 16 30 30 24

   * - View
     - Tile
     - Block
     - Status
   * - GDS
     - ``iso_tile.gds``
     - ``iso_top.gds``, tiles merged
     - built
   * - LEF
     - ``iso_tile.lef``, abstract
     - ``iso_top.lef``, abstract
     - built
   * - Liberty
     - SS, TT and FF, one corner a session, from the sign-off extraction
     - \-
     - built
   * - netlist
     - routed, with scan
     - routed, with scan, tiles as instances
     - built
   * - SPEF
     - one set of rules, written for SS, TT and FF
     - the same
     - built
   * - SDC
     - ``func`` and ``shift``, each at SS, TT and FF, in ps and fF
     - the same
     - built
   * - spare cells
     - ``iso_tile_spares.txt``, ``iso_tile_spare_clocks.txt``
     - ``iso_top_spares.txt``, ``iso_top_spare_clocks.txt``
     - built, checked against the routed DEFs

``make handoff`` builds all of them from a clean checkout of the repository
and the installed tools, in about 9 minutes on 8 threads, or in about 3
minutes after ``make signoff``, under ``build/handoff`` (run record
"Hand-off views from a clean checkout"). The
constraints are those that the sign-off command applied, with each port
delay's reference pin resolved to a register at the mean arrival, so they
can be read without our sign-off set-up.

The constraint files stand alone. Each states its units
(``set_units -time ps -capacitance fF``, those of the kit's Liberty) and
holds only SDC commands and object queries, with no variable, sourced file
or procedure of our set-up. ``make handoff`` checks this on every file and
reads each in the router's timer on the released netlist with the kit's
Liberty of its corner (at the top also the tile's LEF and model), where it
must match every object, give back the 1000 ps (func) or 10000 ps (shift)
period and leave no endpoint unconstrained. The timer lists the spare
flops, whose clock pins are tied low, as unclocked registers; that note is
accepted for their pins alone. All twelve passed on release 1.3, with the
fingerprint of release 1.2, the mask changes, the LEF, Liberty, pin match
and spare checks and the comparison of both LEFs' pins with those of
release 1.0 (run record "Hand-off views from a clean checkout", Release
1.3).

Not checked
-----------

- The GDS against the LEF beyond the pins, and LEF obstructions. DRC ran on
  the windows that the sign-off command draws, not on the whole die.
- The SPEF files, beyond their use in sign-off and in flat timing. The kit
  has one set of extraction rules, so the three files of a level are equal.
- The Liberty models' arcs one by one. They were judged through the block
  against flat timing at SS and FF, at the tile pins; the TT model was only
  read and its pins and corner checked.
- Hold inside the tiles in the flat block, and the chip's own grid above the
  M9 straps.
- Fault coverage of the scan chains. The chains were shifted in simulation,
  without delays.
- Power with glitches: the activity comes from a run without cell delays.
- An ECO at the top: the top's spares are listed and checked, but only the
  tile's ECO stage was tried (run record "Metal-only ECO trial").
