Tile sign-off
=============

We ran the whole sign-off on the routed tile twice on 8 threads, the
second time with ``--record`` after rebuilding the layout from the clock
tree on, which gave the same database figure for figure. Both runs took
45 to 50 minutes, most of it in building the gate-level simulation of the
top's testbench around sixteen tile netlists.

.. code-block:: text

   SIGNOFF OPEN iso_tile (not signed off): 25 passed; open: gatesim; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Timing, DRC, LVS, the grid, IR drop, equivalence with the synthesized
netlist and with the RTL, the testbench, coverage and mutants all pass.

=====  ==========  ==========  ==========  ==========
Mode   Setup, SS   Hold, SS    Hold, TT    Hold, FF
=====  ==========  ==========  ==========  ==========
func   +40.0 ps    +28.2 ps    +16.6 ps    +8.3 ps
shift  +4551.6 ps  +28.2 ps    +16.6 ps    +8.3 ps
=====  ==========  ==========  ==========  ==========

No endpoint fails, so the negative slack total is zero at every corner.
The worst setup path runs between window stages 4 and 5
(``entry_out_slot[0]`` to ``held_eta_distance[2]``). Other figures of
the recorded run:

==========================  ========================
Figure                      Value
==========================  ========================
clock latency at SS (mean)  189.0 ps
clock skew                  22.4 ps
clock slew at TT            48.2 ps
port register skew          9.0 ps
placed cells                34,828
cell area, utilization      5,280.8 um2, 56.6% with taps
IR drop                     0.49% (3.4 mV)
power at TT                 7.02 mW
router markers, DRC         0, 0
==========================  ========================

The one open check is the gate-level simulation. Every test stops at the
first clock edge when the simulation starts from random register values
(seed 2), and passes from all zeros and all ones, with the synthesized
netlist and the final netlist alike:

.. code-block:: text

   [1000] %Error: iso_out_fmt.sv:152: Assertion failed in iso_tb.dut.u_out_fmt: 'assert' failed.

The assertion belongs to the top's output formatter, which runs as RTL
here. It is armed whenever its ``rst`` input is low, and that input comes
from the reset-hold register, which holds a random value before the first
reset. The fault is in the RTL's checks, not in the tile's layout, and the
pending list carries it.

Two targets that the command does not judge are missed, and the pending
list carries them too: the tile's own clock window (see the clock tree
record) and the 54% utilization (see the routing record). The scan chains
were traced in the final netlist (16 chains, 416 or 417 flops each); the
shift simulation through them belongs to the block checks and was not run
here.

Third run: SIGNOFF PASS
-----------------------

The RTL's own assertions now start only after a real reset (commit
ffee18d), and the layout is unchanged. The whole run on 6 threads
(``signoff run signoff/iso_tile.toml -j 6 --out build/signoff/iso_tile2``)
took 48 minutes and passed every check that applies:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2792 s
   PASS  power        3 of 3 items passed, 2862 s
   PASS  ir           2 of 2 items passed, 2902 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=5280.8 power_mw=7.0238 setup_slack_ns=0.039967 hold_slack_ns=0.008292
   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The mutant check at this level drew its own 30 and 20 mutants and passed
both bars. The two targets that the command does not judge, the tile clock
window and utilization, stay open in ``signoff/pending`` as before.

Fourth run: the 203.04 x 50.76 um tile, SIGNOFF PASS
-----------------------------------------------------

Run ``tile_signoff_4`` judged the tile of the second full pass: the outline
sized for 54% after routing (``runs/tile_floorplan.rst``), the SLVT inverter
tree behind ICGx5 gates (``runs/tile_clock_tree.rst``), and views written
from the sign-off command's own extraction. The whole run on 8 threads
(``signoff run signoff/iso_tile.toml -j 8 --record --out build/signoff/iso_tile``)
took 28 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 143 s
   PASS  clocks       10 of 10 items passed, 588 s
   PASS  drc          3 of 3 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 711 s
   PASS  gatesim      24 of 24 items passed, 1095 s
   PASS  power        3 of 3 items passed, 1633 s
   PASS  ir           2 of 2 items passed, 1674 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=10306 core_area_um2=9979.7 cell_area_um2=5354.7 power_mw=7.2411 setup_slack_ns=0.031148 hold_slack_ns=0.006391
   SIGNOFF PASS iso_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==================  =============  =============  =============
Slack (ps)          SS             TT             FF
==================  =============  =============  =============
setup, func         +31.1          +148.7         +209.6
hold, func          +27.1          +15.0          +6.4
setup, shift        +4531.1        +4648.7        +4709.6
hold, shift         +27.1          +15.0          +6.4
==================  =============  =============  =============

The worst setup path runs from the ``tile_id[3]`` input to the
configuration's active bits, the worst hold path at FF from the north hop
input into ``u_exchange``. The placement check gives 36,163 cells of 5,354.7 um2,
and with the 1,112 well taps (32.4 um2) a utilization of 53.98% of the
9,979.7 um2 core (fill and decap cells not counted), the drop is 0.41% on
VDD and 0.32% on VSS (limit 1%), and power on the workload at TT 7.24 mW.
The clock check reads a slew of at most 42 ps at TT and port registers
within 6.8 ps of the mean arrival. The mutant survivors it notes (13, 27,
96, 98 and 101 of its own draw) left both bars met; they were not worked
here.

Worst paths from registers (last pass, tile_signoff_4)
------------------------------------------------------

The worst setup path of the sign-off report starts at ``tile_id[3]``, a
strap from tie cells in the clock strip that the constraints give the full
hop budget, so it says little about the tile's own logic. ``make
worst-paths`` times the sign-off netlist and SS parasitics of run
tile_signoff_4 in the functional mode, with the sign-off constraints, the
port budgets counted from the propagated mean arrival and the clock
propagated. It groups the paths that start at a register by the unit of
their end register and lists the worst three of each group. The worst of
each group, in order of slack:

.. list-table:: Worst setup path of each group at SS, functional mode
   :header-rows: 1
   :widths: 30 9 9 52

   * - Group (end registers)
     - Slack (ps)
     - Cells
     - Start and end register
   * - window stage, second half: squares, radius compares, cone sum
       (``entry_out_*``)
     - +32.7
     - 20 (4)
     - ``g_stage[3]``'s ``held_eta_distance[1]`` to its
       ``entry_out_sum[14]``
   * - decision (``u_decide``)
     - +49.0
     - 24 (4)
     - ``selected_ratio[27]`` to ``product[83]``
   * - window stage, first half: differences, window and range tests
       (``held_*``)
     - +51.9
     - 20 (4)
     - ``g_stage[3]``'s ``entry_out_slot[1]`` to ``g_stage[4]``'s
       ``held_eta_distance[3]``
   * - 16-input sorter, compare-exchange layers (``u_sort16``)
     - +55.4
     - 22 (4)
     - ``pipeline[0].stage[1].held.q[22]`` to
       ``pipeline[1].stage[4].held.q[27]``
   * - merge (``u_merge``)
     - +78.2
     - 20 (4)
     - ``north_pointer[7]`` to ``stream_track[20]``
   * - window chain injector (rest of ``u_window_chain``)
     - +78.5
     - 20 (8)
     - ``u_sort4/sorted_cand[4]`` to ``window_count[4]``
   * - configuration (``u_config``)
     - +91.7
     - 21 (4)
     - ``u_lane/obj1_q[10]`` to ``cand_drops[6]``
   * - 4-input sorter (``u_sort4``)
     - +123.2
     - 23 (4)
     - ``u_capture/cand_slot[3].held[35]`` to ``stage[3][28]``
   * - capture (``u_capture``)
     - +136.4
     - 16 (6)
     - ``u_lane/obj0_q[15]`` to ``track_slot[6].held[29]``
   * - result chain (``u_result_chain``)
     - +265.0
     - 12 (1)
     - ``recent_tau[0]`` to ``result_index[0]``
   * - clock gate enables
     - +339.4
     - 8 (5)
     - ``u_lane/rst_q`` to ``u_config/shadow_gate.gate_1``
   * - window stage stream registers (``stream_out_*``)
     - +456.9
     - 5 (5)
     - ``u_window_chain/delay_position[54]`` to ``g_stage[0]``'s
       ``stream_out_position[5]``
   * - neighbour exchange (``u_exchange``)
     - +474.4
     - 9 (3)
     - ``u_sort16/pipeline[4].stage[6].held.q[34]`` to ``out_valid``
   * - for comparison: from an input port
     - +28.0
     - 12 (6)
     - ``tile_id[3]`` to ``u_config/active[74]``

Cells counts every cell after the launching register, with the buffers and
inverters among them in parentheses. The lane registers (``u_lane``) are
fed only by the south-edge pins, so they end no register path and are
left to the port budgets.

As the specification expected, the window stage's delta-R and cone-sum half and the
sorter's compare-exchange layers are the tight internal paths, but the
decision's pT x ratio product falls between them. The worst path from a
register, inside window stage 3, has 32.7 ps at SS, against 28.0 ps on the
``tile_id`` strap.

The router's timer reads slightly less slack than the sign-off command's
timer on the same paths: +32.7 against +33.7 ps at ``entry_out_sum[14]``,
and +28.0 against +34.6 ps on the ``tile_id[3]`` path. The table keeps the
router's figures. The script failed, as it must, on a copy of the netlist
with ``u_merge`` renamed (144 registers in no group, and the merge group
empty) and on a missing parasitics file. Hold paths and the TT and FF
corners were not reported.

Sign-off with the scan turn (tile_signoff_6)
--------------------------------------------

The tile of run tile_final_4 holds the scan selects that turn the chains in
tile 15, the tree built with a skew limit of 40 ps and the hold margin of
9 ps (run records "Scan chains turned in tile 15" and "Tile clock tree").
The whole run on 8 threads took 33 minutes and was recorded:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: ... cell_area_um2=5335.7 power_mw=7.1956 setup_slack_ns=0.047255 hold_slack_ns=0.006796
   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==================  =============  =============  =============
Slack (ps)          SS             TT             FF
==================  =============  =============  =============
setup, func         +47.3          +163.8         +218.8
hold, func          +22.5          +13.8          +6.8
setup, shift        +4558.1        +4663.8        +4718.8
hold, shift         +22.5          +13.8          +6.8
==================  =============  =============  =============

The placement check gives 35,874 cells of 5,335.7 um2 and, with the well
taps, 53.79% of the core. The drop is 0.38% on VDD and 0.39% on VSS (limit
1%), power on the workload at TT 7.20 mW, and the die goal of 10,306.4 um2
holds (10,306.3 um2). The mutant check with the revised benches caught 29
of 30 and 17 of 20 (run record "Mutants").

``make worst-paths`` on this run, worst path of each group at SS in the
functional mode (cells after the launching register, buffers and
inverters in parentheses):

===========================================  ==========  ======
Group                                        Slack (ps)  Cells
===========================================  ==========  ======
window stage, first half (``held_*``)        +46.8       18 (3)
window stage, second half (``entry_out_*``)  +49.7       19 (2)
decision (``u_decide``)                      +59.1       22 (2)
16-input sorter (``u_sort16``)               +64.8       23 (4)
merge (``u_merge``)                          +78.1       20 (3)
4-input sorter (``u_sort4``)                 +85.3       20 (3)
window chain injector                        +86.1       19 (5)
configuration (``u_config``)                 +86.7       22 (3)
capture (``u_capture``)                      +138.3      15 (6)
result chain                                 +264.2      12 (1)
clock gate enables                           +360.8      5 (3)
window stage stream registers                +502.6      5 (5)
neighbour exchange                           +507.3      7 (5)
for comparison: from ``tile_id[1]``          +53.6       13 (6)
===========================================  ==========  ======

The window stages and the sorter's compare-exchange layers remain the tight
internal paths, now with 46.8 ps and more at SS.

Release 1.1 (tile_signoff_7)
----------------------------

The tile of run tile_final_7, with the clock gating of release 1.1 and its
new tree, went through the whole sign-off run with ``--record`` on 8
threads in 41 minutes, beside other runs:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 157 s
   PASS  slack        30 of 30 items passed, 178 s
   PASS  equiv        5 of 5 items passed, 257 s
   PASS  rtl          6 of 6 items passed, 672 s
   PASS  drc          3 of 3 items passed, 806 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 1426 s
   PASS  power        3 of 3 items passed, 2414 s
   PASS  ir           2 of 2 items passed, 2470 s
   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup at SS is +31.2 ps (``u_decide`` product, 1.0: +47.3 ps) and hold at
FF +7.6 ps (a look-ahead register into stage 0's stream register by its
scan input, 1.0: +6.8 ps). The cells take 5,312.4 um2 and with the well
taps 53.56% of the core. The drop is 0.26% on VDD and 0.28% on VSS, and the
power on the workload at TT is 4.756 mW (power record, Release 1.1). The
mutant check caught 30 of 30 and 18 of 20 (run record "Mutants", Release
1.1). ``make worst-paths`` on this run gives +31.2 ps for the decision and
+47.0 ps for the first half of a window stage (run record "The project's
own checks", release 1.1).

The rtl check notes that 248 of its 20,243 compare points, bits of the
decision's ``product`` multiplier, rest on 20,000 random cycles rather
than a proof. The project's ``make equiv-tile``, which every CI run makes,
proves the placed tile equal to its RTL in full.

Release 1.2 (tile_signoff_8)
----------------------------

The tile of run tile_final_8 holds the 36 spare groups and the hold padding
in the library's hold buffers. It went through the whole sign-off run with
``--record`` on 6 threads, beside the trial ECO's runs and the top's flow:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  ir           2 of 2 items passed, 3550 s
   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup at SS is +43.9 ps (``u_decide`` product) and hold at FF +7.6 ps. The
cells take 5,288.0 um2 and with the well taps 53.31% of the core, the spare
cells counted (area record, Release 1.2). The drop is 0.29% on VDD and
0.30% on VSS, and the power on the workload at TT 4.613 mW (power record,
Release 1.2). The mutant check caught 30 of 30 and 18 of 20. The clock
check read a mean insertion of 178.4 ps at SS and a skew of 24.1 ps.
``make worst-paths`` gives +43.7 ps for the decision.

The rtl check's note names three of its 248 compare points that rest on
random cycles, all bits of ``u_decide.product``. Its list
(``rtl/points.txt``) holds 56 such bits of the product and 192 bits of
the window stages' ``entry_out_sum``, and names 32 more product bits as
only in the RTL. The release 1.1 record took all 248 for product bits, having read
the note alone. ``make equiv-tile`` still proves the placed tile equal to
its RTL in full, and the equivalence check of this run proved all 6,666
registers against the synthesized netlist.

SLVT rose from 9.1% to 11.6% of the tile's cells (``make vt-mix``): 837
more SLVT cells, 316 of them AO32x1, which timing repair chose. Setup and
hold repair now run as two calls, and which of the two swapped them was
not traced. Leakage rose by 0.005 mW, within the power figure above, and
the share stays far under the 28% limit.

