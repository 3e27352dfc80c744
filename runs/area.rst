Area record
===========

The tile's utilization is the area of its cells and well taps over the
core rows, 184 rows of 200.88 um that hold 9,979.7 um2, with fill and decap
cells left out. The target is 54%, which is 5,389.0 um2. Release 1.1 used
5,344.8 um2 (53.56%) and so left 44.2 um2 under the limit. Release 1.2
adds spare cells. The flow settings place 36 groups, each with 13 cells
and a tie-low and a tie-high cell. By their LEF sizes these 540 cells take
58.3 um2. At least 14.1 um2 must therefore be recovered elsewhere in the
tile, and more if the rest of the layout grows. The figure of 58.3 um2 is
computed from the cells' sizes and is not a measurement of a layout.

The tables were written by ``scripts/area_breakdown.py`` from a routed
tile's netlist (``6_final.v``), the DEF beside it and the cell LEFs. Every
component of the DEF is counted with the SIZE of its LEF macro. The core is
the sum of the DEF's row sites. The cell classes and unit rows are those
of the power record, taken from the same classification:

- The unit rows hold the RTL cells of each unit, its clock gates included.
  Clock tree, hold buffers, other repair cells (``rebuffer*``,
  ``load_slew*`` and the logic that timing repair rebuilt, ``remap*``) and
  port buffers have rows of their own, wherever repair placed them in the
  hierarchy. The ``u_window_chain:`` rows split that unit and are not
  added again into the total.
- Spare cells (``spare_g<NN>_<kind>``, their tie cells included) are a
  class and a unit row of their own.
- Well taps are counted, but fill and decap cells are not. They are listed
  below the total.
- The hierarchy table counts every cell in the unit whose hierarchy holds
  it, repair cells included. It shows where repair placed its buffers,
  which is mostly the tile level.
- Hold buffers are split by path. The hop inputs are ``up_in_*``,
  ``dn_in_*``, ``nbr_n_in_*`` and ``nbr_s_in_*``. Other inputs are the
  remaining input pins, and other paths are those that do not run from an
  input pin to its first flops. A buffer on the paths of a hop input and of
  another input counts with the hop inputs.
- Core (%) is a row's share of the core, so the counted rows add up to the
  utilization.

========================  =========================================  ===============  ===============  ======
Run                       Layout                                     Cells and taps   Utilization (%)  Change
                                                                     (um2)                             (um2)
========================  =========================================  ===============  ===============  ======
tile_final_7              release 1.1, rebuilt from commit d187548           5,344.8            53.56       -
tile_final_8              release 1.2: spares, hold buffers HB1 to HB4       5,320.4            53.31   -24.4
========================  =========================================  ===============  ===============  ======

Release 1.1
-----------

The tables below come from run tile_final_7, rebuilt from commit d187548.

Area by unit (um2):

=====================================  =====  ======  ========
Unit                                   Cells    Area  Core (%)
=====================================  =====  ======  ========
u_lane                                   110    40.1      0.40
u_config                                 986   183.5      1.84
u_capture                               1413   325.8      3.26
u_sort16                               10682  1649.7     16.53
u_sort4                                 1260   210.8      2.11
u_exchange                              1321   403.1      4.04
u_merge                                 1190   188.1      1.88
u_window_chain                          8086  1254.4     12.57
u_window_chain: all stages              6500   986.4      9.88
u_window_chain: stream registers         499   180.9      1.81
u_window_chain: first-half registers     408   147.7      1.48
u_window_chain: second-half registers    240    87.2      0.87
u_window_chain: stage logic             5353   570.6      5.72
u_window_chain: outside the stages      1586   268.1      2.69
u_decide                                2062   326.2      3.27
u_result_chain                           658   131.3      1.32
tile level logic                         944    51.1      0.51
clock tree                                77    12.8      0.13
hold buffers                            3504   275.6      2.76
other repair cells                      2994   219.9      2.20
port buffers                             527    40.1      0.40
well taps                               1112    32.4      0.32
total                                  36926  5344.8     53.56
fill and decap (not counted)           34472  4634.9     46.44
=====================================  =====  ======  ========

Area by cell class (um2):

================================  =====  ======  ========  ========
Cell class                        Cells    Area  Core (%)  um2 each
================================  =====  ======  ========  ========
flops behind a clock gate          5966  2175.6     21.80     0.365
free-running flops                  700   255.3      2.56     0.365
clock tree inverters and buffers     77    12.8      0.13     0.167
root delay cells                      0     0.0      0.00         -
clock gates                         321   103.0      1.03     0.321
hold buffers on input paths        2000   160.5      1.61     0.080
other hold buffers                 1504   115.1      1.15     0.077
other repair buffers               2719   190.6      1.91     0.070
logic rebuilt by repair             275    29.3      0.29     0.106
port buffers                        527    40.1      0.40     0.076
logic                             21725  2230.2     22.35     0.103
spare cells                           0     0.0      0.00         -
well taps                          1112    32.4      0.32     0.029
total                             36926  5344.8     53.56         -
fill and decap (not counted)      34472  4634.9     46.44     0.134
================================  =====  ======  ========  ========

Area by hierarchy and cell class (um2):

==============  ======  ===========  ======  ============  ==============  ===========  ======
Hierarchy        Flops  Clock gates   Logic  Hold buffers  Repair buffers  Other cells   Total
==============  ======  ===========  ======  ============  ==============  ===========  ======
u_lane            40.1          0.0     0.0           0.0             0.0          0.0    40.1
u_config         116.3          3.8    64.4           1.1             1.6          0.0   187.2
u_capture        207.4         10.3   109.2           0.0             2.5          0.0   329.4
u_sort16         767.0         29.5   863.5           0.0            39.2          0.0  1699.3
u_sort4          109.4          4.5    97.9           0.0             1.2          0.0   213.0
u_exchange       351.5         19.2    32.3           0.0             2.4          0.0   405.5
u_merge           53.0          2.6   134.1           0.0             3.1          0.0   192.8
u_window_chain   567.0         26.6   670.0           2.2             7.3          0.0  1273.1
u_decide         140.0          4.5   185.8           0.1             2.8          0.0   333.2
u_result_chain    79.1          1.9    50.4           0.7             1.2          0.0   133.3
tile level         0.0          0.0    51.8         271.5           129.4         52.9   505.5
total           2430.9        103.0  2259.5         275.6           190.6         52.9  5312.4
==============  ======  ===========  ======  ============  ==============  ===========  ======

Hold buffers by cell and path (um2):

===========  ========  ==========  =====  ============  ====  ===========  =====  ====  =====
Cell         um2 each  Hop inputs   Area  Other inputs  Area  Other paths   Area   All   Area
===========  ========  ==========  =====  ============  ====  ===========  =====  ====  =====
BUFx2 LVT       0.073        1352   98.6           146  10.6         1318   96.1  2816  205.3
BUFx3 SLVT      0.087           0    0.0             1   0.1            0    0.0     1    0.1
BUFx4 LVT       0.102         461   47.0            38   3.9          186   19.0   685   69.9
BUFx6f SLVT     0.146           0    0.0             2   0.3            0    0.0     2    0.3
total               -        1813  145.6           187  14.9         1504  115.1  3504  275.6
===========  ========  ==========  =====  ============  ====  ===========  =====  ====  =====

Utilization (um2):

====================  ======  ========
Item                    Area  Core (%)
====================  ======  ========
cells                 5312.4     53.23
well taps               32.4      0.32
cells and taps        5344.8     53.56
core                  9979.7    100.00
limit at 54%          5389.0     54.00
room under the limit    44.2      0.44
====================  ======  ========

Flops and clock gates take 2,533.8 um2 (25.4% of the core) and the logic
2,230.2 um2 (22.3%). Both are set by the RTL. ``u_sort16`` is the largest
unit at 1,649.7 um2, and ``u_window_chain`` follows at 1,254.4 um2.

The cells that timing repair added take 495.5 um2, or 5.0% of the core:

- 3,504 hold buffers take 275.6 um2, and every one of them is a plain
  buffer (BUFx2 to BUFx6f). 1,813 of them pad the hop inputs (145.6 um2),
  and 461 of those are BUFx4 (47.0 um2). Another 187 pad the other inputs
  (14.9 um2), and 1,504 lie on other paths (115.1 um2).
- 2,719 other repair buffers take 190.6 um2, and 275 cells of rebuilt
  logic take 29.3 um2.

The 527 port buffers take 40.1 um2 and the 77 inverters of the clock tree
12.8 um2.

Release 1.2
-----------

The release 1.1 tables point at the hold padding. Its 3,504 buffers
(275.6 um2) are all plain buffers, BUFx2 and BUFx4, which the platform's
cell list leaves to hold repair, since it bars every weak cell, the
library's hold buffers HB1xp67 to HB4xp67 among them. At FF, the corner
of the hold checks, HB4xp67 gives 31.6 ps for 0.102 um2 and HB3xp67
24.5 ps for 0.087 um2, where BUFx2 gives 14.1 ps for 0.073 um2 (Liberty,
second slew, first loads): 1.6 times the delay for the area. The hop
inputs alone carry 145.6 um2 of it, about 40 ps each by their budget.

Hold repair after the clock tree may now take these four cells, which
are barred again before and after it (``flow/iso_tile/post_cts.tcl``).
The 9 ps hold margin, the 30 ps input minimum and the 8 ps hold
uncertainty stay. In the same run the spare cells (36 groups, 540 cells,
58.3 um2 with their ties) went in after the clock tree, as the
specification's Spare cells section says. The tile of run tile_final_8
held:

.. code-block:: text

   hop inputs    total                1813          903   145.6   80.0   -65.6
   other inputs  total                 187          126    14.9   10.7    -4.2
   other paths   total                1504         1619   115.1  105.8    -9.3
   ...
   cells and taps        5344.8  5320.4   -24.4
   utilization (%)        53.56   53.31   -0.24

Hold repair chose HB3xp67 and HB4xp67 for most of the hop inputs (554 of
903 cells) and HB1xp67 for most of the short paths elsewhere, where it
replaced BUFx2 with a smaller cell. The hold buffers fell from 275.6 to
196.5 um2 (-79.1), the other repair cells by 6.7 um2, and with the spares
the tile sits at 5,320.4 um2, 53.31% of the core, 68.6 um2 under the
limit. The first attempt thus met the target, and no other recovery was
tried. Setup at SS read +32.0 ps and hold at FF +7.7 ps in the flow's
final report, against +31.2 and +7.6 ps in release 1.1 (sign-off figures
of run tile_signoff_8 are in the README).

Release 1.2 tables, from run tile_final_8 (``make area-record`` with
``AREA_BEFORE`` at the release 1.1 netlist of run tile_final_7):

.. code-block:: text

   Area by cell class (um2):

   ================================  =====  ======  ========  ========
   Cell class                        Cells    Area  Core (%)  um2 each
   ================================  =====  ======  ========  ========
   flops behind a clock gate          5966  2175.6     21.80     0.365
   free-running flops                  700   255.3      2.56     0.365
   clock tree inverters and buffers     77    12.8      0.13     0.167
   root delay cells                      0     0.0      0.00         -
   clock gates                         321   103.0      1.03     0.321
   hold buffers on input paths        1029    90.7      0.91     0.088
   other hold buffers                 1619   105.8      1.06     0.065
   other repair buffers               2627   186.2      1.87     0.071
   logic rebuilt by repair             249    26.9      0.27     0.108
   port buffers                        527    41.1      0.41     0.078
   logic                             21758  2232.3     22.37     0.103
   spare cells                         540    58.3      0.58     0.108
   well taps                          1112    32.4      0.32     0.029
   total                             36525  5320.4     53.31         -
   fill and decap (not counted)      34995  4659.3     46.69     0.133
   ================================  =====  ======  ========  ========

   Hold buffers by cell and path (um2):

   ===========  ========  ==========  ====  ============  ====  ===========  =====  ====  =====
   Cell         um2 each  Hop inputs  Area  Other inputs  Area  Other paths   Area   All   Area
   ===========  ========  ==========  ====  ============  ====  ===========  =====  ====  =====
   BUFx2 LVT       0.073         192  14.0            46   3.4          493   35.9   731   53.3
   BUFx2 SLVT      0.073           0   0.0             3   0.2            0    0.0     3    0.2
   BUFx3 SLVT      0.087           0   0.0             2   0.2            0    0.0     2    0.2
   BUFx4 LVT       0.102         126  12.9            22   2.2           22    2.2   170   17.4
   BUFx6f SLVT     0.146           0   0.0             1   0.1            0    0.0     1    0.1
   HB1xp67 LVT     0.058           2   0.1             7   0.4          899   52.4   908   53.0
   HB2xp67 LVT     0.073          29   2.1             5   0.4          188   13.7   222   16.2
   HB3xp67 LVT     0.087         385  33.7            22   1.9           17    1.5   424   37.1
   HB4xp67 LVT     0.102         169  17.2            18   1.8            0    0.0   187   19.1
   total               -         903  80.0           126  10.7         1619  105.8  2648  196.5
   ===========  ========  ==========  ====  ============  ====  ===========  =====  ====  =====

   Spare cells by cell, tie cells included (um2):

   ===========  =====  ====
   Cell         Cells  Area
   ===========  =====  ====
   SDFHx1 LVT      36  13.1
   XOR2x2 LVT      36   5.8
   OA22x2 LVT      36   5.2
   AO32x1 LVT      36   4.2
   AOI21x1 LVT     36   4.2
   OAI21x1 LVT     36   4.2
   AND2x2 LVT      36   3.1
   AO21x1 LVT      36   3.1
   INVx1 LVT       72   3.1
   NAND2x1 LVT     36   3.1
   NOR2x1 LVT      36   3.1
   BUFx2 LVT       36   2.6
   TIEHIx1 LVT     36   1.6
   TIELOx1 LVT     36   1.6
   total          540  58.3
   ===========  =====  ====

   Change by cell class (um2):

   ================================  ============  ===========  ======  ======  ======  ==========
   Cell class                        Cells before  Cells after  Before   After  Change  Change (%)
   ================================  ============  ===========  ======  ======  ======  ==========
   flops behind a clock gate                 5966         5966  2175.6  2175.6    +0.0        +0.0
   free-running flops                         700          700   255.3   255.3    +0.0        +0.0
   clock tree inverters and buffers            77           77    12.8    12.8    +0.0        +0.0
   root delay cells                             0            0     0.0     0.0    +0.0           -
   clock gates                                321          321   103.0   103.0    +0.0        +0.0
   hold buffers on input paths               2000         1029   160.5    90.7   -69.8       -43.5
   other hold buffers                        1504         1619   115.1   105.8    -9.3        -8.0
   other repair buffers                      2719         2627   190.6   186.2    -4.4        -2.3
   logic rebuilt by repair                    275          249    29.3    26.9    -2.3        -7.9
   port buffers                               527          527    40.1    41.1    +1.0        +2.6
   logic                                    21725        21758  2230.2  2232.3    +2.1        +0.1
   spare cells                                  0          540     0.0    58.3   +58.3           -
   well taps                                 1112         1112    32.4    32.4    +0.0        +0.0
   total                                    36926        36525  5344.8  5320.4   -24.4        -0.5
   ================================  ============  ===========  ======  ======  ======  ==========

Checks and limits
-----------------

The release 1.1 figures match the records of the same layout. The
utilization equals the 53.56% of run tile_signoff_7, with 5,312.4 um2 of
cells and 32.4 um2 of well taps. The cell count of every class and every
unit row, and the 1,813 and 187 hold buffers on hop and other inputs, equal
those of the power record's release 1.1 tables.

The script fails on anything that it cannot read, parse or classify. This
includes a missing file, an unparsed netlist statement, DEF line or LEF
SIZE, a LEF cut short, a cell with no LEF macro or size, and a macro that
two LEFs give differently. It also fails on an instance that the DEF lacks
or gives another cell, on a DEF component outside the netlist that is no
fill, decap or tap cell, and on a COMPONENTS count that the section does
not match. A clock that passes a cell other than a buffer, inverter or
clock gate fails, and so does a hold buffer that is no buffer. A
``spare_*`` name that does not follow ``spare_g<NN>_<kind>`` fails, as
does a spare cell that shares a net with a cell that is not spare.
``--core-area`` fails where it differs from the rows by more than
0.05 um2. Each of these was seen to fail on a copy of the release 1.1 files
(or of the LEFs) with one fault put in, 33 cases in all. Two examples
follow:

.. code-block:: text

   $ sed 's/^ BUFx2_ASAP7_75t_L hold3903 / BUFx2_ASAP7_75t_X hold3903 /' 6_final.v \
       > /tmp/area_test/bad/unknown_cell/6_final.v
   $ sed 's/^    - hold3903 BUFx2_ASAP7_75t_L /    - hold3903 BUFx2_ASAP7_75t_X /' 6_final.def \
       > /tmp/area_test/bad/unknown_cell/6_final.def
   $ python3 scripts/area_breakdown.py /tmp/area_test/bad/unknown_cell/6_final.v \
       --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef
   AREA BREAKDOWN FAIL: /tmp/area_test/bad/unknown_cell/6_final.v: hold3903: cell
   BUFx2_ASAP7_75t_X has no MACRO in the LEFs
   $ head -c 2000000 6_final.def > /tmp/area_test/bad/cut_def/6_final.def
   $ python3 scripts/area_breakdown.py /tmp/area_test/bad/cut_def/6_final.v \
       --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef
   AREA BREAKDOWN FAIL: /tmp/area_test/bad/cut_def/6_final.v:
   /tmp/area_test/bad/cut_def/6_final.def: COMPONENTS has no END, the file is cut short

The spare cell class was tried on a copy of the release 1.1 files with 36
groups added to the netlist and the DEF. It gave 540 cells and 58.3 um2.
The copy was not placed, so it says nothing about how the layout changes.

What the tables do not show:

- Area is the LEF footprint of each cell. The local density inside the
  unit regions, congestion, and the timing that a change costs are not
  measured.
- Hold and repair cells are found by the names that repair gives them
  (``hold*``, ``rebuffer*``, ``load_slew*``, ``remap*``). Any other name
  counts as logic.
- A spare cell that an ECO has connected to the logic stops the script,
  since its name no longer tells what it is.
- The figures are for one tile. The top's area is not covered.
