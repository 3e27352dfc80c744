Tile routing
============

The tile routes its signals on M2 to M5, and both horizontal layers carry
most of the load, since the tile is four times as wide as it is tall and
the sorter and the window chain pass their words along its width. The
first global route after the clock tree left overflow against the
capacity that the 25% layer derating leaves, all of it horizontal:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2         209613   125651      59.94%       2 /  0 / 386
   M3         334140   120355      36.02%       0 /  1 /   3
   M4         252900   191721      75.81%       3 /  0 / 829
   M5         237830    66871      28.12%       0 /  0 /   0

After repair, 685 gcell edges stood 737 tracks over the derated capacity,
each of them with free tracks left. Binned by position, the overflow lies
in the sorter band and the row of window stages, x = 30 to 150 um and
y = 10 to 40 um, with the worst gcell at 110% of what the router can fill
and 6% of the die above 100%.

We tried one change at placement and judged it at global route: the unit
bands at a density of 0.65 in place of 0.75, which makes the sorter band
taller. It made the horizontal wires longer, not the bands emptier:

===========================  ================  ==============  ============
Unit density                 Edges over        Die above 100%  Clock mean
===========================  ================  ==============  ============
0.75 (kept)                  685 (737 tracks)  6.0%            192 ps
0.65                         2,425 (2,670)     20.5%           201 ps
===========================  ================  ==============  ============

With 0.75 kept, detailed routing on M1 to M5 converged from 5,274
markers after its first pass to none, in 9 s on 8 threads. Filler and decap cells of all three thresholds
fill every row, because each filler must match its neighbours' implant.

==================================  ===========  ===========  ==============
Stage                               Setup, SS    Hold, FF     Cell area
==================================  ===========  ===========  ==============
detailed placement, ideal clock     +55.9 ps     -29.8 ps     4,929 um2, 53%
clock tree and repair               +30.9 ps     +10.0 ps     5,244 um2, 56%
global route and repair             +19.8 ps     +10.0 ps     5,310 um2, 57%
final, extracted                    +31.5 ps     +8.6 ps      5,310 um2, 57%
==================================  ===========  ===========  ==============

Slack here is the flow's, in the layout constraints (scan enable free, the
hold repair aims 10 ps past zero). The hold repair added 2,722 buffers
after the tree and 469 at global route. Most serve the 6,666 scan hops
(1,121 scan inputs were padded directly) and the hop inputs, whose
constraints ask for about 40 ps of hold delay. The placed tile's 52.5%
thus ends at 57%, against 54% planned before the tree.

We also tried hold repair with the kit's LVT delay cells (HB1xp67 to
HB4xp67), which the platform bars with every cell under unit drive. They
cut the hold cells after the tree from 2,722 to 1,700 and the final cell
area to 5,220 um2 (55.6%), but extracted hold at FF fell from +8.6 to
+6.0 ps and setup from +31.5 to +24.8 ps. Flat timing at the top reads
hold inside a tile some picoseconds worse than the tile alone, so we kept
the buffers and their margin.
