Tile clock tree
===============

The tile's tree must bring the clock from the west ``clk`` pin to every
flop in 150 to 190 ps at the slow corner, with at most 30 ps of skew. The
first tree from the flow's tree builder, in LVT buffers with a 25 ps skew
limit, took twice that:

.. code-block:: text

   slow: 6666 flops, insertion 299.0 to 328.6 ps, mean 312.3, skew 29.6
   fast: 6666 flops, insertion 175.5 to 206.5 ps, mean 190.2, skew 31.0

The latest paths showed the cause. 4,370 of the 6,666 flops sit behind the
RTL's 53 clock gates, which are RVT ICGx1 cells, and five of them each
clock a sorter stage of 420 flops spread across the full tile width. The
clock reached such a gate after three buffers (119 ps), the gate took
47 ps, and the tree behind it needed a 73 ps stage to cross the band. The
builder then balanced every other flop to that branch, with up to ten
levels of buffers.

.. code-block:: text

   119.26 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   166.38 ^ u_sort16/pipeline[1].gate.gate/GCLK (ICGx1_ASAP7_75t_R)
   197.32 ^ clkbuf_0_u_sort16__01688_/Y (BUFx12f_ASAP7_75t_L)
   270.24 ^ clkbuf_2_0_0_u_sort16__01688_/Y (BUFx12f_ASAP7_75t_L)
   334.59 ^ u_sort16/pipeline[1].stage[13].held.q[25]$_DFF_P_/CLK

We judged each remedy on the tree alone, before repair, in a session that
loads the placed tile:

=============================================  =========  ==========  ==========
Tree                                           Mean (ps)  Range (ps)  Skew (ps)
=============================================  =========  ==========  ==========
LVT buffers, RTL gates                         312        299 to 329  30
gates split to at most 64 flops                295        276 to 324  48
gates split to 32, LVT ICGx8DC                 241        229 to 251  23
gates split to 16, LVT ICGx4                   229        222 to 241  19
own trunk to four taps, gates as above         250        238 to 261  23
SLVT buffers, gates split to 16, SLVT ICGx4    192        182 to 202  21
=============================================  =========  ==========  ==========

Splitting the gates by location (``flow/iso_tile/clock_gates.tcl``) and
giving each group a gate strong enough to drive it without a buffer
removed the long branches. The rest is depth: where M5 is both the top
routing layer and the supply layer, the builder keeps trunks short and
needs six or seven levels of about 30 ps each to cover the 197 um tile
from its west edge. A trunk of our own (a root, a centre buffer and four
taps) spent 160 ps before its taps and did no better. As a check only,
with M6 and M7 open to the clock the same tree had six levels instead of
ten, which confirms that the layer limit and not the sink count sets the
depth.

Only a faster cell closes most of the gap, so the tree and the gate copies
are SLVT, 67 buffers and 314 gates (about 1% of the cells). The
specification's section on threshold voltages names LVT for clock buffers
and needs the same change. No root delay was needed.

After routing and extraction the tree reads lower than its estimate:

.. code-block:: text

   final, slow: 6666 flops, insertion 173.1 to 195.7 ps, mean 185.5, skew 22.6, 800 outside 150 to 190 ps
   final, fast: 6666 flops, insertion 112.4 to 135.6 ps, mean 125.2, skew 23.2

The window is still missed at its top: 800 flops, all behind large leaf
buffers or gates in the middle of the tile (x = 40 to 120 um), lie up to
5.7 ps above 190 ps. Leaf clusters of 32 flops left the estimate at
193 ps, and leaves of BUFx16f and BUFx24 alone made the tree a level
deeper (209 ps), so we kept this tree. The skew of
22.6 ps is inside the tile's 30 ps. The miss stands in the pending list.

Not checked here: the block-level insertion, which adds the column tree's
trunk and branches to these figures.
