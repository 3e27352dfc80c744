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

Second tree, on the 203.04 x 50.76 um tile
------------------------------------------

The tile grew to 203.04 x 50.76 um for utilization (``runs/tile_floorplan.rst``),
and the same tree then read 185.6 to 212.1 ps at placement (run
``cts_icgx4_buf``). Its latest path, traced cell by cell from the clock pin
in a session that loads the tree's database at SS with the M5 clock wire
setting (late arrivals, derates included):

.. code-block:: text

    29.7  clkbuf_0_clk           BUFx24_ASAP7_75t_SL   x   1.2 um
    60.2  clkbuf_1_0_0_clk       BUFx12f_ASAP7_75t_SL  x  58.2
    85.1  clkbuf_2_1_0_clk       BUFx12f_ASAP7_75t_SL  x  97.6
   112.5  clkbuf_3_2_0_clk       BUFx12f_ASAP7_75t_SL  x 140.9
   140.1  clkbuf_4_4__f_clk      BUFx12f_ASAP7_75t_SL  x 152.0
   178.0  clkbuf_leaf_19_clk     BUFx16f_ASAP7_75t_SL  x 149.3, 19 gates
   227.8  pipeline[4] gate_19    ICGx4_ASAP7_75t_SL    x 131.2, 17 flops
   230.3  flop clock pin

The clock gate that drives its 16 flops takes 45 to 50 ps, the largest
single stage, and the flops that no gate drives are balanced to it by a
second leaf buffer. The builder reports that with M5 as both
the top layer and the supply layer it keeps trunks short, so the tree
needs four branching levels above the leaves. Two remedies follow from
that path: a stronger gate, and stages that cost less than a buffer. Each
was built from the same placed tile (20 s a run), read by the flow's
report of the mean of early and late arrival at SS, before repair:

=====================  ==============================================  ===================  =====
Run                    Change from ``cts_icgx4_buf``                   Insertion SS (ps)    Skew
=====================  ==============================================  ===================  =====
cts_icgx4_buf          none                                            185.6 to 212.1       26.4
cts_cluster30          leaf clusters of 30 flops, 40 um                191.8 to 214.0       22.1
cts_cluster48          leaf clusters of 48 flops, 60 um                196.3 to 213.6       17.3
cts_gates8             gates split to 8 flops                          193.8 to 224.0       30.3
cts_slew80             slew aim 80 ps                                  185.2 to 209.5       24.3
cts_icgx5_buf          ICGx5 gates                                     185.0 to 201.9       16.9
cts_icgx6p67           ICGx6p67DC gates                                193.2 to 209.9       16.8
cts_icgx8              ICGx8DC gates                                   193.0 to 211.3       18.4
cts_icgx5_inv          ICGx5 gates, tree of INVx8, x11 and x13         181.3 to 195.9       14.6
cts_icgx5_inv_g24      as above, gates split to 24 flops               186.0 to 198.4       12.3
cts_icgx5_inv_x6       as above with INVx6 as well                     186.3 to 207.6       21.2
=====================  ==============================================  ===================  =====

Eleven more runs changed one setting more, and none came closer: buffer
distance 100 um (the same tree as ``cts_icgx4_buf``), no BUFx12f (200.4 to
217.7), ICGx5 with groups of 12 (202.2 to 221.1) or 24 (190.8 to 209.4),
ICGx5 with a slew aim of 80 (191.3 to 202.9), with leaf clusters of 16
(191.3 to 217.2), of 24 in 30 um (186.9 to 212.1) or of 20 at a slew aim
of 80 (188.9 to 209.2), with a skew limit of 15 (200.2 to 215.3), a sink
slew limit of 50 (198.6 to 215.4), a sink buffer load derate of 0.5 (the
same as ``cts_icgx5_buf``), inverters and buffers mixed (the same as
``cts_icgx5_buf``); with inverters, a skew limit of 15 or rules on every
level (both the same as ``cts_icgx5_inv``), ICGx8DC gates (196.7 to
222.1) and a slew aim of 80 (189.1 to 207.5).

The builder's choices move by several picoseconds from one setting to the
next, so only the two changes that the path called for are kept: ICGx5
gates and a tree of SLVT inverters (``flow/iso_tile/config.mk``). Inverter
stages are half a buffer, which lets the builder size each stage for its
load; the flow's report reads every flop at a rising edge, so each path
has an even number of inversions.

After routing, with the flow's own extraction (run ``tile_final_2``):

.. code-block:: text

   slow: 6666 flops, insertion 167.4 to 182.6 ps, mean 174.7, skew 15.2, 0 outside 150 to 190 ps
   fast: 6666 flops, insertion 114.3 to 129.7 ps, mean 121.9, skew 15.5

The figure that the specification judges is the flat block's, from the
tile pin that the column tree drives, with sign-off's extraction
(``make clock-report``, ``runs/own_checks.rst``).

After the scan selects (run ``tile_final_3``)
---------------------------------------------

The scan selects that turn the chains in tile 15 add eleven cells after
global placement, and legalization moves a few neighbours. With the same
settings the builder then put the root at the pin and three INVx8 stages on
the trunk to the tile's centre (x = 1, 18, 48 and 95 um) where the tree
before had two (41 and 82 um). The tree grew from 8 to 10 levels:

.. code-block:: text

   tree, slow:  6666 flops, insertion 191.3 to 203.3 ps, mean 196.2, skew 12.0
   final, slow: 6666 flops, insertion 179.9 to 195.8 ps, mean 187.4, skew 15.8, 1087 outside 150 to 190 ps

The builder keeps 58 ps back for what routing may add, more than
the skew limit of 25 ps, so it had no room to spend and balanced by adding
stages. Built from the same placed tile (experiments ``exp/*``, CTS only,
4 threads), the stitching of the last pass gave 8 levels and a mean of
187.0 ps at the tree; ``-no_timing`` gave 8 levels, 193.4 ps and 18.3 ps of
skew; a longer ``-distance_between_buffers`` (60, 100 um) changed nothing;
a skew limit of 40 ps gave 8 levels and 175.6 to 190.1 ps, and 67 ps gave
172.1 to 192.9 ps with 20.8 ps of skew. The limit of 40 ps is kept, well
inside the tile's 80 ps.

After routing, with the flow's own extraction (run ``tile_final_3``):

.. code-block:: text

   slow: 6666 flops, insertion 162.0 to 180.5 ps, mean 170.2, skew 18.5, 0 outside 150 to 190 ps
   fast: 6666 flops, insertion 108.3 to 127.6 ps, mean 117.1, skew 19.3

With the hold margin at 9 ps (run ``tile_final_4``, run record "Scan chains
turned in tile 15") placement and the tree are the same, and fewer hold
buffers after the tree leave the routed tree at:

.. code-block:: text

   slow: 6666 flops, insertion 164.5 to 182.2 ps, mean 173.2, skew 17.6, 0 outside 150 to 190 ps
   fast: 6666 flops, insertion 110.4 to 130.4 ps, mean 119.3, skew 20.0

``make clock-report`` on the sign-off extraction of that tile and of the top
built on it reads 158.9 to 178.2 ps from the tile pin at SS in every tile.

Release 1.1: a tree for the gated window chain
----------------------------------------------

Release 1.1 gates the window chain, the merge and the result chain
(specification, Clock gating), so 5,966 of the 6,666 flops sit behind a
gate instead of 4,370, and the gates, not the flops, become most of the
tree's sinks. With the release 1.0 settings (gates split to 16 flops,
the builder's own leaf clusters) the tree read 204 to 222 ps at
placement, with eleven levels. Gates split to 24 flops and leaf clusters
of up to 48 sinks within 80 um (run ``tile_final_6``) brought it to 181.0
to 192.7 ps at the tree and 171.9 to 188.6 ps routed with the flow's own
extraction. On the sign-off extraction, ``make clock-report`` on the block
built on that tile read:

.. code-block:: text

   MISS g_tile[0].u_tile: 6666 flops, pin 298.6, pin to flop 176.1 to 194.3 (within 150.0 to 190.0), mean 184.2, skew 18.2 (at most 80)

The sign-off extraction thus read the routed tree 4 to 6 ps later than the
flow's, where in release 1.0 it read it 4 to 6 ps earlier. The latest
flops were the look-ahead registers of the window chain. Each of the
eight look-ahead words (41 flops) lies in a band 130 to 150 um long, so
the gate's second group of 20 flops spanned x = 96 to 162 um, and the
builder put a pair of inverters behind that gate:

.. code-block:: text

   148.1 ^ clkbuf_leaf_13_clk/Y                          INVx8_ASAP7_75t_SL
   ...   ^ u_window_chain/g_delay[0].gate.gate_1/GCLK    ICGx5_ASAP7_75t_SL
         v clkbuf_0_u_window_chain__1122__1/Y            INVx13_ASAP7_75t_SL, 32.7 fF
         ^ clkbuf_leaf_3_u_window_chain__1122__1/Y       INVx8_ASAP7_75t_SL

The clock gate split (``flow/iso_tile/clock_gates.tcl``) now cuts a gate's
flops into runs at most ``CLOCK_GATE_SPAN`` (40 um) wide in x first, and
each run into groups of equal size of at most 24 flops. Each change was
taken through the whole flow from the same placed tile (4 threads) and
measured on the sign-off command's own extraction at SS, on the tile
alone with a 20 ps clock slew at its pin:

=========  =====================================  ================  ================  =======
Run        Change from ``tile_final_6``           Flow, routed      Sign-off RC       99%
=========  =====================================  ================  ================  =======
var_base   none                                   171.9 to 188.6    175.2 to 193.4    189.6
var_g16    gates split to 16 flops                173.8 to 199.3    181.1 to 208.3    205.9
var_c32    leaf clusters of 32 within 50 um       163.4 to 192.0    162.9 to 191.5    184.8
var_A      c32, groups of equal size over 40 um   169.0 to 191.0    174.7 to 200.1    198.1
var_B      groups of equal size over 40 um        169.1 to 189.4    175.6 to 195.5    193.8
var_D      c32, runs of at most 40 um             161.1 to 185.2    161.5 to 187.0    181.4
var_E      runs of at most 40 um                  169.6 to 186.0    170.5 to 187.7    186.0
var_F      c32, runs of at most 60 um             171.0 to 197.3    176.9 to 204.5    200.9
var_G      c32, runs of at most 30 um             162.1 to 184.6    165.2 to 187.6    186.5
var_H      clusters of 24 within 40 um, runs 40   169.4 to 189.9    176.2 to 196.6    195.3
=========  =====================================  ================  ================  =======

Figures in ps; "99%" is the arrival that 99% of the flops meet. Runs A and
B split the flops into groups of equal count across the span, which left
wide groups where the flops bunch at one end. Two runs of the tree alone
changed nothing or made it later: a non-default rule on every level but
the leaves (``-apply_ndr full``, the same tree) and a sink slew limit of
40 ps (205.1 to 224.5 ps at the tree). The builder's result moves by
several picoseconds with each setting, and only the sign-off extraction
judges it, so we kept run D, whose settings are those of
``flow/iso_tile/config.mk``, with leaf clusters of 32 sinks within 50 um.
Its gate split made 220 copies beside the RTL's 101 gates, so the routed
netlist of run ``tile_final_7`` holds 321 ICGx5 clock gates, the figure
that the power record gives.

The tile of run ``tile_final_7`` is built with these settings at 8 threads
and reads as run D. Routed, with the flow's own extraction:

.. code-block:: text

   final, slow: 6666 flops, insertion 161.1 to 185.2 ps, mean 173.8, skew 24.0, 0 outside 150 to 190 ps

``make clock-report`` on the block built on it (run ``top_final_6``), from
the sign-off command's extraction of both levels:

.. code-block:: text

   ok   g_tile[0].u_tile: 6666 flops, pin 309.4, pin to flop 158.3 to 183.9 (within 150.0 to 190.0), mean 171.0, skew 25.6 (at most 80)
   ok   block insertion 464.3 to 493.4 over 108005 flops (at most 595)
   CLOCK REPORT PASS at SS

The sixteen tiles read 157.6 to 158.3 ps at their earliest flops and 183.2
to 183.9 ps at their latest. On the tile alone the 18 flops above 183 ps
are the configuration's reply registers.
