Tile floorplan to four to one
=============================

The first placed tile used the plan's width of 177.984 um and grew in
height to reach 54% utilization: 54.54 um, a ratio of 3.3 to 1. The plan's
44.5 um came from 4,300 um2 of cells, while synthesis, the scan swap
(0.073 um2 more for each of 6,666 flops), taps, port buffers and repair give
about 4,930 um2 at placement and an estimated 5,080 um2 after the clock tree
and hold repair. At 54% that asks for 9,400 um2 of core.

The requirements ask for tiles about four times as wide as tall, so we kept
the area and changed the shape: a die of 197.424 x 49.14 um (a width that is
a multiple of both the 0.054 um site and the 0.048 um M5 pitch, a height of
whole row pairs) with a core of 195.264 um by 178 rows. The top's die follows
at 205.2 x 840.24 um, with a tile pitch of 51.30 um and the M6 straps at a
pitch of 8.55 um so that none lies in a channel.

=========================== =============== ===============
Run                         place_178x55    place_197x49
=========================== =============== ===============
Die (um)                    177.984 x 54.54 197.424 x 49.14
Aspect ratio                3.3             4.0
Utilization after placement 52.4%           52.5%
Worst setup at SS (ideal)   +27 ps          +66 ps
Worst hold at FF (ideal)    -29.6 ps        -29.6 ps
Cells                       32,471          32,351
=========================== =============== ===============

The hold figure is the intended one: every hop input has an input minimum
delay of -30 ps, which the hold repair after the clock tree pays with about
40 ps of delay. The block outline grows from the plan's 184 x 765 um to
205.2 x 840.24 um, which lengthens the clock trunk; the insertion budget is
judged after the clock tree.

Outline for 54% after routing
-----------------------------

The routed tile of the first full pass (run ``tile_signoff_3``) held
5,281 um2 of cells, which with the well taps filled 56.6% of the 9,384 um2
core: 3,191 hold buffers (253 um2) and 261 clock gate copies (80 um2) came
on top of the estimate.
At 53% of a core of the same shape, that area asks for 9,980 um2: a die of
203.04 x 50.76 um (470 times 0.432 um by 94 times 0.54 um, still 4.0 to 1)
with a core of 200.88 um by 184 rows, 9,979.7 um2. The block follows at
210.816 x 882.90 um, with a tile pitch of 54.00 um (a multiple of 2.16 um,
so that the west pins stay on M4 tracks), channels of 3.24 um and the M6
straps at a pitch of 9.0 um from an offset of 6.30 um, six to a tile and
none in a channel.

=========================== =============== ===============
Run                         place_197x49    place_203x51
=========================== =============== ===============
Die (um)                    197.424 x 49.14 203.04 x 50.76
Core (um2)                  9,384           9,979.7
Utilization after placement 52.5%           49.6%
Design area at placement    4,926 um2       4,946 um2
=========================== =============== ===============

The routed figure is in ``runs/tile_signoff.rst``.
