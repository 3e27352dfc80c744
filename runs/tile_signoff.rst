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
