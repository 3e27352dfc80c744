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

The same tables for the release 1.1 layout, with the change from release
1.0, follow once that layout is signed off.
