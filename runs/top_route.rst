Routing the top
===============

The top routes on M2 to M7 around sixteen tile macros and a band of 4,900
cells. Its first routes failed in four ways, each fixed before the next run.

West pins between tracks
------------------------

Global routing stopped at pin access (DRT-0073): 72 pins had no access
point, clk, scan_en and tile_id[3:0] of twelve tiles. M4 has a pitch of
0.048 um and the tile pitch of 51.30 um is 1,068.75 tracks, so only every
fourth tile had its west pins on the top's M4 tracks. The pitch is now
51.84 um (2.16 um is the least length of whole row pairs and whole M4
tracks) and tile 0 starts at 21.60 um, which makes the channels 2.70 um
(ten rows) and the die 205.2 x 848.88 um. The M6 straps follow at a pitch
of 8.64 um, still clear of every channel, and the tile placement hook now
stops on any west pin off the M4 tracks.

Repair on nets between tiles
----------------------------

Repair after global routing inserted 3,508 buffers in 1,192 nets and left a
setup slack of -978 ps at tile 15's nbr_s_in_track[33]. The tile's outputs
reach their pins with 199 ps of slew and 26 fF of internal wire, so repair
buffered the nets from tile to tile, and the only rows for those buffers
lay in the band and the strip, hundreds of microns away. Nets that join
only tile pins (3,923 hops, and the open outputs of tile 0's south and tile
15's north edge) are now left out of repair, as are the 199 nets from tie
cells to tile pins. The ties of tile 15's north inputs had also been placed
in the band, 830 um from their pins, behind BUFx24 buffers with 1.5 ns of
slew; every tie of a tile pin but those of tile 0's south edge is now
placed in the clock strip.

=============================  ============  ============
Global route and repair        before        after
=============================  ============  ============
Buffers inserted by repair     3,508         20
Worst setup at SS              -978 ps       +252 ps
Total wire length              143,662 um    63,464 um
=============================  ============  ============

Supply straps on M8 and M9
--------------------------

Detailed routing left 25 spacing violations between the VDD and VSS straps
of M8 and M9 (1.6 um wide, 0.4 um apart). The kit asks for 1.0 um beside
wires wider than 1.0 um over a parallel run of 1.8 um, so the straps are
now 1.0 um apart. The clock rule's width is treated in the clock tree's
record.

Nets named after their drivers
------------------------------

A partial sign-off run (timing only) failed parasitics: 24 of 9,048 loaded
nets had no or partial parasitics, the column tree's, the chain to the top's
registers and the scan_en buffers'. Each of these nets carried the name of
the buffer that drives it, and the sign-off extraction left such nets
unannotated. The hooks now name each net after its buffer with the suffix
_net, and the same partial run passed all eight timing checks.

Result
------

With the routed tile's views the top routes with no overflow and no
violation left by the router, and the final report's extraction gives a
worst setup slack of +276 ps at SS and a worst hold slack of +9.4 ps at FF
in the layout's constraints (1 GHz, scan_en free). Repair added 669 hold
buffers, on the link inputs (input minimum 0 from the mean arrival) and on
short scan paths between neighbouring flops.

The sign-off run is recorded separately; DRC by the kit's deck and LVS were
not run in the flow.
