Power record
============

The tile's power is the figure of the sign-off command's power check: the
power of every instance at TT, from the parasitics that the command
extracts and the per-pin activity of the top testbench's workload run
(``test=workload``, 4,408 cycles at a 1 ns period), for tile 0 of the block.
The activity comes from a simulation without cell delays, so glitch power
is left out. Release 1.0 was measured in run tile_signoff_6 on the release
1.0 layout, 7.196 mW. The block's 119.1 mW comes from run top_signoff_5,
which counts each of the sixteen tiles with the 7.196 mW of the tile's own
run (115.130 mW) and adds 4.003 mW for the top's own cells. The top's power
table lists every tile copy at zero, so no per-tile figure exists and the
record has no per-tile table.

Release 1.0
-----------

The tables were written by ``scripts/power_breakdown.py`` (``make
power-record``) from the power table, the routed netlist and the report of
run tile_signoff_6. The unit rows hold the RTL cells of each unit, its clock
gates included. Clock tree, hold buffers, other repair cells (``rebuffer*``,
``load_slew*`` and the logic that timing repair rebuilt, ``remap*``) and port
buffers have rows of their own, wherever repair placed them in the
hierarchy. The ``u_window_chain:`` rows split that unit and are not added
again into the total. A flop is free-running when its clock net leads back
through inverters to the ``clk`` pin without passing a clock gate.

Power by unit (mW):

=====================================  =====  =====  ============  ========  =========  =======  =====  =========
Unit                                   Cells  Flops  Free-running  Internal  Switching  Leakage  Total  Share (%)
=====================================  =====  =====  ============  ========  =========  =======  =====  =========
u_lane                                   110    110           110     0.170      0.021    0.000  0.191        2.7
u_config                                 979    319            81     0.121      0.002    0.003  0.125        1.7
u_capture                               1375    569            17     0.189      0.034    0.005  0.228        3.2
u_sort16                               10794   2104             4     0.171      0.020    0.023  0.213        3.0
u_sort4                                 1267    300             4     0.029      0.003    0.003  0.034        0.5
u_exchange                              1334    964           124     0.245      0.006    0.007  0.258        3.6
u_merge                                 1186    144           108     0.163      0.027    0.002  0.193        2.7
u_window_chain                          7958   1555          1555     2.233      0.330    0.010  2.572       35.8
u_window_chain: all stages              6387   1088          1088     1.596      0.272    0.008  1.876       26.1
u_window_chain: stream registers         476    476           476     0.644      0.052    0.001  0.698        9.7
u_window_chain: first-half registers     384    384           384     0.506      0.027    0.001  0.534        7.4
u_window_chain: second-half registers    228    228           228     0.294      0.005    0.001  0.300        4.2
u_window_chain: stage logic             5299      0             0     0.151      0.188    0.005  0.344        4.8
u_window_chain: outside the stages      1571    467           467     0.637      0.058    0.002  0.697        9.7
u_decide                                2159    384            76     0.126      0.009    0.004  0.139        1.9
u_result_chain                           651    217           217     0.311      0.031    0.001  0.343        4.8
tile level logic                         940      0             0     0.011      0.059    0.001  0.071        1.0
clock tree                               121      0             0     0.374      1.614    0.003  1.991       27.7
hold buffers                            3423      0             0     0.196      0.059    0.004  0.259        3.6
other repair cells                      3050      0             0     0.061      0.391    0.009  0.461        6.4
port buffers                             527      0             0     0.042      0.075    0.001  0.117        1.6
fill, decap and taps                   35172      0             0     0.000      0.000    0.000  0.000        0.0
total                                  71046   6666          2296     4.440      2.680    0.075  7.196      100.0
=====================================  =====  =====  ============  ========  =========  =======  =====  =========

Power by cell class (mW):

================================  =====  ========  =========  =======  =====  =========  =======
Cell class                        Cells  Internal  Switching  Leakage  Total  Share (%)  uW each
================================  =====  ========  =========  =======  =====  =========  =======
flops behind a clock gate          4370     0.141      0.006    0.013  0.161        2.2    0.037
free-running flops                 2296     3.058      0.155    0.006  3.218       44.7    1.402
clock tree inverters and buffers    121     0.374      1.614    0.003  1.991       27.7   16.454
root delay cells                      0     0.000      0.000    0.000  0.000        0.0        -
clock gates                         314     0.328      0.034    0.016  0.378        5.2    1.203
hold buffers on input paths        1872     0.172      0.051    0.002  0.225        3.1    0.120
other hold buffers                 1551     0.024      0.007    0.002  0.033        0.5    0.021
other repair buffers               2693     0.057      0.386    0.008  0.451        6.3    0.168
logic rebuilt by repair             357     0.003      0.005    0.001  0.010        0.1    0.028
port buffers                        527     0.042      0.075    0.001  0.117        1.6    0.223
logic                             21773     0.241      0.346    0.024  0.611        8.5    0.028
fill, decap and taps              35172     0.000      0.000    0.000  0.000        0.0        -
total                             71046     4.440      2.680    0.075  7.196      100.0        -
================================  =====  ========  =========  =======  =====  =========  =======

Power by component (mW), as the report gives it and as the instances add up:

=============  ======  =========  =========  ==========
Component      Report  Share (%)  Instances  Difference
=============  ======  =========  =========  ==========
internal        4.440       61.7      4.440      +0.000
switching       2.680       37.2      2.680      +0.000
leakage         0.075        1.0      0.075      +0.000
clock           2.369       32.9      2.369      +0.000
sequential      3.379       47.0      3.379      +0.000
combinational   1.448       20.1      1.448      +0.000
total           7.196      100.0      7.196      +0.000
=============  ======  =========  =========  ==========

Free-running flops by register (mW):

=====================================================  =====  =====  =======
Free-running register                                  Flops  Total  uW each
=====================================================  =====  =====  =======
u_window_chain/g_stage[*].u_stage/stream_out_track       388  0.576    1.484
u_window_chain/delay_track                               272  0.386    1.420
u_window_chain/g_stage[*].u_stage/entry_out_sum          192  0.247    1.287
u_window_chain/g_stage[*].u_stage/held_sum               192  0.247    1.287
u_window_chain/g_stage[*].u_stage/held_eta_distance       72  0.114    1.579
u_window_chain/g_stage[*].u_stage/stream_out_position     77  0.109    1.413
u_window_chain/g_stage[*].u_stage/held_phi_distance       72  0.109    1.510
u_result_chain/dn_out_data                                64  0.097    1.521
u_result_chain/chain_data                                 64  0.095    1.483
u_decide/sum                                              64  0.078    1.221
u_window_chain/delay_position                             56  0.075    1.340
u_lane/obj1_q                                             38  0.074    1.953
u_lane/obj0_q                                             38  0.072    1.902
u_result_chain/reply_entry                                48  0.061    1.279
u_merge/stream_track                                      34  0.053    1.557
u_exchange/north_in_track                                 34  0.045    1.325
u_exchange/out_track                                      34  0.045    1.313
u_exchange/south_in_track                                 34  0.043    1.270
u_lane/cmd_q                                              31  0.041    1.322
u_window_chain/next_position                              32  0.040    1.241
60 other registers                                       460  0.611    1.329
total                                                   2296  3.218    1.402
=====================================================  =====  =====  =======

Hold buffers between an input and its first flops, by input (mW):

==============  ============  =====  =======
Input           Hold buffers  Total  uW each
==============  ============  =====  =======
dn_in_data               379  0.046    0.121
up_in_obj0               316  0.082    0.260
up_in_obj1               282  0.081    0.288
nbr_n_in_track           270  0.006    0.023
up_in_cmd                241  0.004    0.018
nbr_s_in_track           188  0.000    0.002
scan_up_in                59  0.000    0.002
tile_id                   56  0.002    0.031
scan_dn_in                52  0.005    0.089
up_in_event               16  0.000    0.009
up_in_rst                  7  0.000    0.002
nbr_n_in_valid             6  0.000    0.015
nbr_s_in_valid             5  0.000    0.002
dn_in_valid                2  0.000    0.042
scan_en                    2  0.000    0.001
hop inputs              1712  0.220    0.129
other inputs             160  0.005    0.032
all inputs              1872  0.225    0.120
==============  ============  =====  =======

Registers and their clock take most of the tile. The flops draw 3.379 mW
(47%) and the clock tree with its gates 2.369 mW (33%), while the logic
that computes, 21,773 cells, draws 0.611 mW. The window chain is the
largest unit at 2.572 mW, and only 0.344 mW of that is the stages' logic.
The sorters hold 2,404 flops but draw 0.247 mW, because all but eight of
their flops sit behind clock gates.

2,296 of the 6,666 flops are free-running, and they draw 3.218 mW (45% of
the tile), 1.40 uW each against 0.037 uW for a flop behind a gate. Because
a gated flop draws so little, nearly all of a free-running flop's power is
spent by its clock, whether its data changes or not. Every one of the
window chain's 1,555 flops is clocked every cycle: the stream, first-half
and second-half registers of the twelve stages (1,088 flops, 1.532 mW) and,
outside the stages, the look-ahead delay (``delay_track``,
``delay_position``) and the window bookkeeping. The other free-running
registers are the result chain's output and reply words, the lane's input
registers, the hop registers of the exchange, the merge's stream word and
pointers, the configuration's status counters and the decision's sums.

The tile holds 3,423 hold buffers (0.259 mW). 1,872 of them lie between an
input pin and its first flops, and 1,712 of these pad the hop inputs
(``up_in_*``, ``dn_in_*``, ``nbr_n_in_*`` and ``nbr_s_in_*``) at 0.220 mW,
3.1% of the tile. Their cost follows the activity of the bus. The 598
buffers on ``up_in_obj0`` and ``up_in_obj1``, which carry the input stream,
draw 0.163 mW, and the 379 on ``dn_in_data`` 0.046 mW. The 188 on
``nbr_s_in_track`` draw nothing here, because tile 0's south neighbour
inputs are tied low at the end of the column; in tiles 1 to 15 they carry
the neighbour's list. Nine buffers are shared by two of the other inputs
(``scan_up_in``, ``tile_id``, ``scan_dn_in``, ``scan_en``), so the rows of
those inputs add up to 169 for 160 buffers. The remaining 1,551 hold
buffers lie on paths that start at flops and draw 0.033 mW.

The clock tree is 121 SLVT inverters (78 INVx8, 28 INVx11 and 15 INVx13,
no root delay cells) and draws 1.991 mW, 16.5 uW each, nearly all of it
switching power of the clock nets that they drive. The 84 leaf inverters
(``clkbuf_leaf_*``) take 1.448 mW of it, since their nets carry the clock
pins of the free-running flops and of the 314 gates. The gates, the RTL's
clock gates split into ICGx5 copies of at most 16 flops each, draw 0.378 mW
(1.2 uW each). Tree and gates together make the report's clock power,
2.369 mW.

Checks and limits
~~~~~~~~~~~~~~~~~

The script's rows add up to the report's total, internal, switching and
leakage power, and its flops and clock cells to the report's sequential
and clock power. The script fails on any line of the power table that it
cannot parse, on a missing file, on an instance that the netlist lacks or
that has no power row, and when its rows miss the report's figures by more
than 0.1% of the total. The last check was seen to fail on a copy of the
power table without the row of ``clkbuf_leaf_0_clk`` (30.5 uW), with the
report and netlist of the run linked beside it:

.. code-block:: text

   $ grep -v -P '^clkbuf_leaf_0_clk\t' build/signoff/iso_tile/power/instances.tsv \
       > /tmp/power_breakdown_bad/dropped/power/instances.tsv
   $ make power-record POWER_RUN=/tmp/power_breakdown_bad/dropped
   POWER BREAKDOWN FAIL: /tmp/power_breakdown_bad/dropped: the rows add up to 7.1651 mW of power,
   the report gives 7.1956 mW (-0.42% of power_mw, at most 0.1%)
   make: *** [Makefile:343: power-record] Error 1

A dropped row under 7.2 uW passes the sum but fails the netlist
comparison. Hold and repair cells are found by the names that timing
repair gives them (``hold*``, ``rebuffer*``, ``load_slew*``, ``remap*``),
and the clock tree and gated flops by tracing the netlist. The figures are
tile 0's alone. Tile 0 receives the whole output chain from the north and
no south neighbour list, so the other tiles' power differs, and neither
run measures it.

Release 1.1
-----------

Release 1.1 draws 4.756 mW in tile 0 (run tile_signoff_7, SIGNOFF PASS),
2.440 mW or 33.9% less than release 1.0, against the target of 6.1 mW. The
block draws 80.1 mW (run top_signoff_6), which counts each tile with
the 4.756 mW of the tile's own run, against the target of 102 mW.

The changes were chosen by the release 1.0 tables. Flops took 47% of the
tile and free-running flops 45%, at 1.40 uW each against 0.04 uW for a
gated one, and the clock tree that drives them 28%. Each change was
judged by the sign-off command's power check alone (``signoff run
signoff/iso_tile.toml --only power``, its own ``--out``) on a tile routed
with it and the changes before it, each in a checkout of its own. The
first run rebuilt release 1.0 from its commit (3e1164d) and gave its
figure exactly: its tables equal those of tile_signoff_6 above, row for
row.

========================  ===================================================  =====  ======
Run                       Layout                                               mW     Change
========================  ===================================================  =====  ======
power_release10           release 1.0, rebuilt from commit 3e1164d             7.196       -
power_window_chain        the window stages and look-ahead registers gated,    5.558  -1.638
                          release 1.0 tree settings
power_all_gates           the merge and result chain gated as well             5.404  -0.154
tile_signoff_7            the tree settings of release 1.1                     4.756  -0.648
========================  ===================================================  =====  ======

- Window chain. The stage halves, the stream registers and the look-ahead
  words load only with their valid (specification, Clock gating). The
  unit fell from 2.572 to 1.211 mW, its free-running flops from 1,555 to
  174, and the tile's from 2,296 to 915. The stage logic fell by 0.126 mW
  too, since the held words no longer toggle it when no entry or word is
  there. The gates added 0.148 mW, the gated flops 0.500 mW.
- Merge and result chain. The merge fell from 0.197 to 0.121 mW and the
  result chain from 0.341 to 0.249 mW, with 215 flops fewer running free.
- Clock tree. With the release 1.0 settings the gated tile's tree had 150
  inverters and 434 gate copies (1.800 and 0.556 mW) and missed the 150 to
  190 ps window (191.9 to 212.2 ps in the flow's final report). The
  settings of release 1.1 (tile clock tree record, release 1.1) gave 77
  inverters and 321 clock gates, 1.236 and 0.518 mW, and 158 to 184 ps in
  the block. The 321 are the ICGx5 cells of the routed netlist: the RTL's
  101 gates, each of which keeps one group of its flops, and 220 copies
  that the split made for the other groups.

Hold padding of the hop inputs was left as it is. Its 1,813 buffers draw
0.224 mW, 4.7% of the tile. Fewer of them would need a later minimum input
delay than the 30 ps before the edge that the tile's budgets take, which
gives up hold margin at the tile edge.

The tables below were written by ``make power-record`` from run
tile_signoff_7, with ``POWER_BEFORE`` set to the folder of run
power_release10.

Power by unit, release 1.1 (mW):

=====================================  =====  =====  ============  ========  =========  =======  =====  =========
Unit                                   Cells  Flops  Free-running  Internal  Switching  Leakage  Total  Share (%)
=====================================  =====  =====  ============  ========  =========  =======  =====  =========
u_lane                                   110    110           110     0.169      0.043    0.000  0.212        4.5
u_config                                 986    319            81     0.116      0.002    0.003  0.120        2.5
u_capture                               1413    569            17     0.157      0.030    0.004  0.191        4.0
u_sort16                               10682   2104             4     0.121      0.020    0.025  0.166        3.5
u_sort4                                 1260    300             4     0.023      0.003    0.003  0.028        0.6
u_exchange                              1321    964           124     0.233      0.006    0.006  0.245        5.1
u_merge                                 1190    144             5     0.079      0.039    0.003  0.121        2.5
u_window_chain                          8086   1555           174     0.866      0.319    0.014  1.199       25.2
u_window_chain: all stages              6500   1088            35     0.491      0.223    0.011  0.725       15.2
u_window_chain: stream registers         499    476            11     0.259      0.088    0.002  0.349        7.3
u_window_chain: first-half registers     408    384            12     0.089      0.014    0.002  0.105        2.2
u_window_chain: second-half registers    240    228            12     0.050      0.007    0.001  0.059        1.2
u_window_chain: stage logic             5353      0             0     0.094      0.114    0.005  0.212        4.5
u_window_chain: outside the stages      1586    467           139     0.374      0.096    0.003  0.474       10.0
u_decide                                2062    384            76     0.118      0.008    0.004  0.130        2.7
u_result_chain                           658    217           105     0.209      0.037    0.001  0.247        5.2
tile level logic                         944      0             0     0.018      0.110    0.001  0.128        2.7
clock tree                                77      0             0     0.220      1.014    0.002  1.236       26.0
hold buffers                            3504      0             0     0.206      0.060    0.004  0.270        5.7
other repair cells                      2994      0             0     0.041      0.299    0.012  0.353        7.4
port buffers                             527      0             0     0.041      0.067    0.001  0.109        2.3
fill, decap and taps                   35584      0             0     0.000      0.000    0.000  0.000        0.0
total                                  71398   6666           700     2.617      2.055    0.083  4.756      100.0
=====================================  =====  =====  ============  ========  =========  =======  =====  =========

Change by unit from release 1.0 (mW):

=====================================  ============  ===========  ======  =====  ======  ==========
Unit                                   Cells before  Cells after  Before  After  Change  Change (%)
=====================================  ============  ===========  ======  =====  ======  ==========
u_lane                                          110          110   0.191  0.212  +0.021       +10.8
u_config                                        979          986   0.125  0.120  -0.005        -4.2
u_capture                                      1375         1413   0.228  0.191  -0.036       -16.0
u_sort16                                      10794        10682   0.213  0.166  -0.047       -22.1
u_sort4                                        1267         1260   0.034  0.028  -0.006       -17.3
u_exchange                                     1334         1321   0.258  0.245  -0.013        -5.1
u_merge                                        1186         1190   0.193  0.121  -0.072       -37.2
u_window_chain                                 7958         8086   2.572  1.199  -1.374       -53.4
u_window_chain: all stages                     6387         6500   1.876  0.725  -1.150       -61.3
u_window_chain: stream registers                476          499   0.698  0.349  -0.349       -50.0
u_window_chain: first-half registers            384          408   0.534  0.105  -0.429       -80.3
u_window_chain: second-half registers           228          240   0.300  0.059  -0.241       -80.4
u_window_chain: stage logic                    5299         5353   0.344  0.212  -0.132       -38.3
u_window_chain: outside the stages             1571         1586   0.697  0.474  -0.223       -32.0
u_decide                                       2159         2062   0.139  0.130  -0.009        -6.2
u_result_chain                                  651          658   0.343  0.247  -0.096       -27.9
tile level logic                                940          944   0.071  0.128  +0.057       +80.9
clock tree                                      121           77   1.991  1.236  -0.755       -37.9
hold buffers                                   3423         3504   0.259  0.270  +0.011        +4.4
other repair cells                             3050         2994   0.461  0.353  -0.108       -23.5
port buffers                                    527          527   0.117  0.109  -0.009        -7.4
fill, decap and taps                          35172        35584   0.000  0.000  +0.000           -
total                                         71046        71398   7.196  4.756  -2.440       -33.9
=====================================  ============  ===========  ======  =====  ======  ==========

Power by cell class, release 1.1 (mW):

================================  =====  ========  =========  =======  =====  =========  =======
Cell class                        Cells  Internal  Switching  Leakage  Total  Share (%)  uW each
================================  =====  ========  =========  =======  =====  =========  =======
flops behind a clock gate          5966     0.649      0.095    0.017  0.761       16.0    0.128
free-running flops                  700     0.917      0.061    0.002  0.981       20.6    1.401
clock tree inverters and buffers     77     0.220      1.014    0.002  1.236       26.0   16.051
root delay cells                      0     0.000      0.000    0.000  0.000        0.0        -
clock gates                         321     0.361      0.141    0.016  0.518       10.9    1.613
hold buffers on input paths        2000     0.177      0.050    0.003  0.230        4.8    0.115
other hold buffers                 1504     0.029      0.009    0.002  0.040        0.8    0.026
other repair buffers               2719     0.039      0.296    0.011  0.347        7.3    0.127
logic rebuilt by repair             275     0.002      0.003    0.001  0.006        0.1    0.023
port buffers                        527     0.041      0.067    0.001  0.109        2.3    0.206
logic                             21725     0.181      0.318    0.029  0.529       11.1    0.024
fill, decap and taps              35584     0.000      0.000    0.000  0.000        0.0        -
total                             71398     2.617      2.055    0.083  4.756      100.0        -
================================  =====  ========  =========  =======  =====  =========  =======

Change by cell class from release 1.0 (mW):

================================  ============  ===========  ======  =====  ======  ==========
Cell class                        Cells before  Cells after  Before  After  Change  Change (%)
================================  ============  ===========  ======  =====  ======  ==========
flops behind a clock gate                 4370         5966   0.161  0.761  +0.601      +374.0
free-running flops                        2296          700   3.218  0.981  -2.238       -69.5
clock tree inverters and buffers           121           77   1.991  1.236  -0.755       -37.9
root delay cells                             0            0   0.000  0.000  +0.000           -
clock gates                                314          321   0.378  0.518  +0.140       +37.0
hold buffers on input paths               1872         2000   0.225  0.230  +0.005        +2.1
other hold buffers                        1551         1504   0.033  0.040  +0.007       +19.7
other repair buffers                      2693         2719   0.451  0.347  -0.105       -23.2
logic rebuilt by repair                    357          275   0.010  0.006  -0.004       -36.0
port buffers                               527          527   0.117  0.109  -0.009        -7.4
logic                                    21773        21725   0.611  0.529  -0.082       -13.5
fill, decap and taps                     35172        35584   0.000  0.000  +0.000           -
total                                    71046        71398   7.196  4.756  -2.440       -33.9
================================  ============  ===========  ======  =====  ======  ==========

Power by component, release 1.1, as the report gives it and as the
instances add up (mW):

=============  ======  =========  =========  ==========
Component      Report  Share (%)  Instances  Difference
=============  ======  =========  =========  ==========
internal        2.617       55.0      2.617      -0.000
switching       2.055       43.2      2.055      +0.000
leakage         0.083        1.7      0.083      +0.000
clock           1.754       36.9      1.754      +0.000
sequential      1.742       36.6      1.742      +0.000
combinational   1.260       26.5      1.260      +0.000
total           4.756      100.0      4.756      +0.000
=============  ======  =========  =========  ==========

Change by component from release 1.0, as the reports give it (mW):

=============  ======  =====  ======  ==========
Component      Before  After  Change  Change (%)
=============  ======  =====  ======  ==========
internal        4.440  2.617  -1.823       -41.1
switching       2.680  2.055  -0.625       -23.3
leakage         0.075  0.083  +0.008       +10.5
clock           2.369  1.754  -0.615       -26.0
sequential      3.379  1.742  -1.637       -48.4
combinational   1.448  1.260  -0.188       -13.0
total           7.196  4.756  -2.440       -33.9
=============  ======  =====  ======  ==========

The free-running flops left are 700. The lane's input registers (110) and
the result chain's input word (64) load from the tile's ports, where a
gate's enable would come from a hop input with 30 ps of hold budget; the
exchange's hop registers, the decision's sums, the configuration's status
counters and the window chain's bookkeeping (window start, limit and
count, 76 flops, and its position counters) load in most cycles of a slot
or count every cycle.

Free-running flops by register, release 1.1 (mW):

=================================================  =====  =====  =======
Free-running register                              Flops  Total  uW each
=================================================  =====  =====  =======
u_result_chain/chain_data                             64  0.092    1.440
u_lane/obj0_q                                         38  0.087    2.300
u_lane/obj1_q                                         38  0.080    2.108
u_decide/sum                                          64  0.077    1.208
u_exchange/north_in_track                             34  0.045    1.311
u_exchange/out_track                                  34  0.044    1.304
u_exchange/south_in_track                             34  0.043    1.262
u_lane/cmd_q                                          31  0.041    1.313
u_window_chain/next_position                          32  0.039    1.227
u_window_chain/window_limit                           28  0.033    1.188
u_window_chain/window_count                           24  0.029    1.227
u_window_chain/window_start                           24  0.029    1.189
u_exchange/phase                                      19  0.025    1.293
u_config/cand_drops                                   16  0.020    1.267
u_config/read_drops                                   16  0.020    1.266
u_config/truncated                                    16  0.020    1.264
u_config/track_drops                                  16  0.020    1.254
u_config/events                                       16  0.020    1.232
u_window_chain/upcoming                                8  0.017    2.147
u_window_chain/g_stage[*].u_stage/entry_out_valid     12  0.017    1.396
37 other registers                                   136  0.182    1.335
total                                                700  0.981    1.401
=================================================  =====  =====  =======

Hold buffers between an input and its first flops, by input, release 1.1
(mW):

==============  ============  =====  =======
Input           Hold buffers  Total  uW each
==============  ============  =====  =======
dn_in_data               360  0.044    0.123
up_in_obj0               347  0.083    0.240
up_in_obj1               319  0.085    0.266
up_in_cmd                274  0.005    0.017
nbr_n_in_track           265  0.006    0.021
nbr_s_in_track           207  0.000    0.002
scan_up_in                67  0.000    0.001
tile_id                   67  0.001    0.018
scan_dn_in                57  0.006    0.109
up_in_event               18  0.000    0.010
nbr_n_in_valid             8  0.000    0.009
nbr_s_in_valid             6  0.000    0.002
up_in_rst                  6  0.000    0.003
dn_in_valid                3  0.000    0.038
scan_en                    3  0.000    0.001
hop inputs              1813  0.224    0.123
other inputs             187  0.007    0.036
all inputs              2000  0.230    0.115
==============  ============  =====  =======

The clock tree is 77 SLVT inverters with no root delay cells. The routed
netlist holds 321 ICGx5 clock gates, the RTL's 101 and 220 copies, each
driving at most 24 flops within 40 um. Tree and gates make the report's
clock power, 1.754 mW. The tile level logic rose
by 0.057 mW and the leakage by 0.008 mW; neither was traced further. The
figures are tile 0's alone, as for release 1.0.

Release 1.2
-----------

Release 1.2 draws 4.613 mW in tile 0 (run tile_signoff_8, SIGNOFF PASS),
against 4.756 mW in release 1.1, and the block 77.93 mW against 80.08 mW (run top_signoff_7, each of the sixteen tiles
counted at tile 0's figure). Its RTL and
clock tree are those of release 1.1. The change is in the hold padding,
which now takes the library's hold buffers (area record, Release 1.2):
fewer cells of more delay on the hop inputs switch less capacitance, and
the 540 spare cells add 0.001 mW of leakage and nothing else, since their
inputs are tied.

.. code-block:: text

   ================================  ============  ===========  ======  ======  ======
   Cell class                        Cells before  Cells after  Before   After  Change
   ================================  ============  ===========  ======  ======  ======
   flops behind a clock gate                 5966         5966   0.761   0.761  +0.000
   free-running flops                         700          700   0.981   0.980  -0.001
   clock tree inverters and buffers            77           77   1.236   1.235  -0.001
   root delay cells                             0            0   0.000   0.000  +0.000
   clock gates                                321          321   0.518   0.517  -0.001
   hold buffers on input paths               2000         1029   0.230   0.090  -0.140
   other hold buffers                        1504         1619   0.040   0.029  -0.011
   other repair buffers                      2719         2627   0.347   0.350  +0.003
   logic rebuilt by repair                    275          249   0.006   0.006  +0.000
   port buffers                               527          527   0.109   0.112  +0.003
   logic                                    21725        21758   0.529   0.533  +0.004
   spare cells                                  0          540   0.000   0.001  +0.001
   fill, decap and taps                     35584        36107   0.000   0.000  +0.000
   total                                    71398        71520   4.756   4.613  -0.143
   ================================  ============  ===========  ======  ======  ======

The "before" column is the release 1.1 table above (run tile_signoff_7),
and the "after" column comes from ``make power-record`` on run
tile_signoff_8. The release 1.1 sign-off folder was not at hand to give
the script as ``POWER_BEFORE``, so the change was taken from the two
tables. The report's components read 2.497 mW internal, 2.028 mW
switching and 0.088 mW leakage, and its clock power 1.752 mW. As before,
the figures are tile 0's alone, without glitches.

Release 1.3
-----------

Release 1.3 draws 4.619 mW in tile 0 (run tile_eco_signoff_1, SIGNOFF
PASS), against 4.613 mW in release 1.2, and the block 78.03 mW
against 77.93 mW (run top_eco_signoff_1). Both lie under the ECO
configurations' goals, release 1.2's figures plus 1% (4.66 and 78.7 mW).
The workload's stimulus is that of release 1.2 byte for byte, and its
expected words differ only in bit 16, which 288 of them carry.

The two flag flops run free, so they move from the spare cells to the
free-running flops with their clock pins' power. The twelve spare gates
that the ECO wired stay in the spare cell class, since they keep their
names.

.. code-block:: text

   ================================  ============  ===========  ======  =====  ======  ==========
   Cell class                        Cells before  Cells after  Before  After  Change  Change (%)
   ================================  ============  ===========  ======  =====  ======  ==========
   flops behind a clock gate                 5966         5966   0.761  0.761  +0.000        +0.0
   free-running flops                         700          702   0.980  0.982  +0.003        +0.3
   clock tree inverters and buffers            77           77   1.235  1.236  +0.002        +0.1
   root delay cells                             0            0   0.000  0.000  +0.000           -
   clock gates                                321          321   0.517  0.518  +0.000        +0.0
   hold buffers on input paths               1029         1029   0.090  0.090  +0.000        +0.1
   other hold buffers                        1619         1619   0.029  0.029  -0.000        -0.1
   other repair buffers                      2627         2627   0.350  0.351  +0.001        +0.2
   logic rebuilt by repair                    249          249   0.006  0.006  +0.000        +1.0
   port buffers                               527          527   0.112  0.112  +0.000        +0.0
   logic                                    21758        21758   0.533  0.533  +0.000        +0.0
   spare cells                                540          538   0.001  0.001  +0.000       +32.3
   fill, decap and taps                     36107        36107   0.000  0.000  +0.000           -
   total                                    71520        71520   4.613  4.619  +0.006        +0.1

The table comes from ``make power-record POWER_RUN=build/signoff/iso_tile_eco
POWER_BEFORE=build/signoff/iso_tile``, on runs tile_eco_signoff_1 and
tile_signoff_8. As before, the figures are tile 0's alone, without
glitches.

Release 1.4
-----------

Release 1.4 draws 4.786 mW in tile 0 (run tile_signoff_9, SIGNOFF PASS),
against 4.619 mW in release 1.3, and the block 80.68 mW against 78.03 mW
(run top_signoff_9). The tile is a new layout of release 1.2's flow and
settings, with the drop flag in the RTL and one more flop for it in the
decision bank. The tree builder made 115 clock inverters where release
1.2's layout had 77, and they draw 0.270 mW more. Hold and repair
buffers draw 0.059 mW less. The workload's stimulus is unchanged.

.. code-block:: text

   ================================  ============  ===========  ======  =====  ======  ==========
   Cell class                        Cells before  Cells after  Before  After  Change  Change (%)
   ================================  ============  ===========  ======  =====  ======  ==========
   flops behind a clock gate                 5966         5967   0.761  0.765  +0.004        +0.5
   free-running flops                         702          702   0.982  0.972  -0.010        -1.0
   clock tree inverters and buffers            77          115   1.236  1.506  +0.270       +21.8
   root delay cells                             0            0   0.000  0.000  +0.000           -
   clock gates                                321          332   0.518  0.474  -0.044        -8.5
   hold buffers on input paths               1029          960   0.090  0.059  -0.031       -34.4
   other hold buffers                        1619         1459   0.029  0.023  -0.006       -20.7
   other repair buffers                      2627         2522   0.351  0.329  -0.022        -6.3
   logic rebuilt by repair                    249          521   0.006  0.012  +0.006      +100.0
   port buffers                               527          527   0.112  0.113  +0.001        +0.9
   logic                                    21758        21788   0.533  0.532  -0.001        -0.2
   spare cells                                538          540   0.001  0.001  +0.000        +0.0
   fill, decap and taps                     36107        35946   0.000  0.000  +0.000           -
   total                                    71520        71379   4.619  4.786  +0.167        +3.6
   ================================  ============  ===========  ======  =====  ======  ==========

The "before" columns are release 1.3's figures from the table above,
since its sign-off folder was not at hand on this machine; the "after"
columns come from ``make power-record`` on run tile_signoff_9. As
before, the figures are tile 0's alone, without glitches.
