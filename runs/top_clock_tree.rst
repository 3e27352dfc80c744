Column clock tree of the top
============================

The column tree is built by a hook before the tool's own tree: a root
buffer at the foot of the clock strip, a trunk to the column's midpoint
and four branching levels down to one buffer for each pair of tiles. All
buffers are LVT BUFx12f, the wires on M6 and M7 carry a non-default rule,
and clock_tree_synthesis builds only the tree of the top's 1,349 registers,
which hangs on tile 0's leaf. The figures below are rise arrivals at the
slow corner (late) from the final report's extraction, unless a row says
otherwise.

Tile views
----------

The first tree was timed against the abstract of the placed tile. Its clk
pin carries the whole unbuffered clock net of the tile, 1.17 pF, so each
pair buffer drove 2.3 pF and the tile pins came out at 1,575 to 1,590 ps
(placement estimate). Those figures say nothing about the tree, so the tree
was developed on an abstract that we wrote from the tile's database after
its clock tree (9.2 pF pin, internal tree 282 to 327 ps at SS), and the
final runs use the routed tile's views (4.0 fF pin, internal tree 163 to
198 ps at SS at the measured pin slew of 25 ps).

Repeater spacing and the columns of the strip
---------------------------------------------

With a repeater every 110 um or less, each path from the port crossed nine
buffers and the tile pins arrived at 339 to 343 ps. At 220 um the trunk
keeps one repeater and the branches none, seven buffers a path, and the
pins came 42 ps earlier. The spread grew from 4 to 14 ps, because the
router pushed 51 um of the lower first-level branch down to M5 at minimum
width where the branches of three levels shared one column of the strip.
Giving each level a column of its own (x = 1.296 um for the trunk, then
one BUFx12f width further east for each level) kept every branch on M7.

================================  ============  ============  ============
Run (interim tile views)          110 um        220 um        220 um,
                                                              own columns
================================  ============  ============  ============
Buffers from port to a tile pin   9             7             7
Trunk end (midpoint buffer in)    140 ps        100 ps        94 ps
Tile pins, latest                 343 ps        300 ps        289 ps
Tile pin spread, SS / FF          4.1 / 2.5 ps  13.6 / 12.9   1.1 / 0.9 ps
================================  ============  ============  ============

The double-width rule
---------------------

M6 and M7 accept only widths of 0.032, 0.16, 0.288 um and wider (the
technology LEF's width table), so a rule of 0.064 um was written as taper
at minimum width. The rule now asks for 0.16 um with the kit's wide-wire
spacing of 0.072 um; 3 to 4 um of each routed tree is taper, at the pins.
The wider wire took the tile pins from 343 to 317 ps in the placement
estimate.

Final figures
-------------

With the routed tile's views (run top_final), from the final report's
extraction and from the sign-off command's own extraction of the same
layout. The sign-off extraction gives the wide clock wires the resistance of
minimum-width wire (2,591 ohm for a 205 um branch on M7), so its figures are
the slower ones; the flow's extraction takes the rule's width.

=====================================  ==========  ==========  ==========
Item (SS, late, ps)                    Planned     Flow        Sign-off
=====================================  ==========  ==========  ==========
Port to root buffer output             20          33          28
Trunk to the midpoint buffer, 430 um   150         58          89
Midpoint buffer and branches, 388 um   130         177         181
Tile pins, latest                      300         268         297
Tile pin spread, SS / FF               15          0.9 / 0.8   0.8 / 0.8
Tile tree (its Liberty, SS)            150 to 190  163 to 198  163 to 198
Insertion to the latest tile flop      450 to 490  466         495
Top registers, mean                    470         436         462
Tile flops, mean                       470         433         458
Top registers, skew                                8           8
=====================================  ==========  ==========  ==========

The insertion leaves 100 ps or more against the limit of 595 ps. It counts
the tile's longest clock tree path without the 5% late derate, which adds
10 ps. The top's registers need no delay buffers behind the tap: the tap,
the chain's root in the band and the tool's two-level tree put them 3 ps
after the mean of the tiles' flops.

Second pass: the taller column and the top's registers
------------------------------------------------------

The column grew to a tile pitch of 54.00 um (``runs/tile_floorplan.rst``),
and the tile's clock pin now drives an INVx13 (7.4 fF) in place of a
BUFx24 (2.3 fF), so each pair buffer of the column tree sees a slew of
47 ps at the tile pins, against 25 ps before. The tree itself is unchanged:
18 buffers, the tile pins 264.3 to 265.9 ps early and 300.3 to 302.7 ps late
at SS, a spread of 2.4 ps (final report of run ``top_final_2``).

The flat block (``make clock-report`` on both levels' netlists with the
sign-off command's extraction, arrivals late and without derates) showed
that the top's registers no longer sat at the mean arrival, from which the
port budgets count:

======================================  ============  ============  ============
Top registers against the block's mean  SS            FF            Chain and tree
======================================  ============  ============  ============
LVT chain and tree, as before           +19           -15           BUFx4 LVT
SLVT BUFx4 chain, SLVT buffer tree      -17           -27           BUFx4 SLVT
SLVT BUFx12f chain, SLVT inverter tree  -13.6         -15.9         2 delay buffers
as above, targets moved (top_final_2)   -0.4          -7.1          3 delay buffers
and scan output gates (top_final_3)     -0.6          -7.0          3 delay buffers
======================================  ============  ============  ============

The first three rows are differences of the flat report's tile and top
means read by hand; the last three are the report's own line (it now prints
each tile's mean and the top's distance from the block's mean). LVT cells
slow down more than the tile's SLVT tree from FF to SS, so no count of LVT
delay buffers could meet both corners. With an SLVT chain the two corners
differ by about 2 ps, and what is left is the tree step's estimate: it aims
at the middle of the Liberty's shortest and longest tile paths (164.0 ps at
SS, where the flops' mean is 170.5 ps) and with placement parasitics, and
read the registers +2.6 (SS) and -6.2 ps (FF) from their aim where the flat
block read -13.6 and -15.9. ``TOP_CLOCK_OFFSET`` moves the aims by those
differences, and the delay buffers are now chosen to make the larger of the
two corners' distances smallest.

On the signed-off layout (run top_final_3, with the AND gates that end the
scan chains, ``runs/top_scan.rst``) the block's insertion at SS is 470.7 to
491.6 ps (limit 595), and its skew 21.0 ps at SS and 24.5 ps at FF (limit
100).
