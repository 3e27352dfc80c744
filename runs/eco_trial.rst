Metal-only ECO trial
====================

The ECO stage (``flow/eco.tcl``) takes a released routed tile and a patch,
applies the patch's edits to the database, removes the wiring of every net
that an edit touched, and routes those nets again on M2 to M5 with the
router in incremental mode. No cell is added, removed, resized or moved, so
the filler cells stay as released. The result is written as the routed
database of a flow variant of its own (``eco_trial``), whose final report
and GDS come from the flow's own final stage. ``make eco-trial`` builds it
from ``ECO_START`` (the release's results folder) and ``ECO_PATCH``, and
``make eco-trial-signoff`` runs the sign-off command on it with
``signoff/iso_tile_eco_trial.toml``.

A patch holds four kinds of edit, one a line: ``net``, ``disconnect
INST/PIN NET``, ``connect INST/PIN NET`` and ``rename INST NAME``. Each
``disconnect`` names the net that the pin must be on, so a patch written
for another layout stops at its first such line. The stage stops on any
line that it cannot apply, and on a touched net that ends with other than
one driver. It was seen to stop on an unknown instance, a pin that is
already on a net, a wrong expected net, a net left without a driver, an
unknown edit, and the trial patch applied to the release 1.1 tile.

The trial
---------

The trial rebuilds a real register and its input cone from the spares of
one group and keeps the function. ``make eco-candidates`` lists the
registers of the routed tile whose input cone a group within 20 um can
rebuild, with at least three gates that drive nothing else, and setup and
hold to spare. On the release 1.2 tile it found one:

.. code-block:: text

   1 u_config/events\[3\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) spare_g03 at 12.9 um, 4 gates within 12.6 um,
     setup 199.5 ps, hold 26.6 ps, clock clknet_leaf_26_clk 9.9 um, insertion 168.8 ps, 6 loads
     u_config/_1222_:nor2 u_config/_1221_:ao32 u_config/_1220_:inv u_config/_1202_:inv

Bit 3 of the configuration's event counter and its next-state logic, a
NOR2, an AO32 and two inverters, are rebuilt from ``spare_g03``. The patch
(``flow/iso_tile/eco_trial.patch``, drafted by the same target with
``DRAFT_REGISTER``) does the following:

- The spare flop takes the register's D net, its clock net
  (``clknet_leaf_26_clk``, a free-running leaf of the tree), its ``SI`` and
  ``SE`` nets, and drives its ``QN`` net, so it stands in the register's
  place in its scan chain.
- Each spare gate takes the inputs and the output net of the gate that it
  replaces.
- The replaced cells stay in place, with every input on the group's
  ``spare_g03_low`` net and their outputs open. An earlier trial of the
  same kind, on a layout with the spares added after global placement
  (run tile_spares_gp), left their inputs floating and failed the sign-off
  command's structure check on 13 undriven pins.
- The spare flop and the replaced register swap names, since the
  equivalence and RTL checks pair registers by name. Without the swap,
  that earlier trial failed equivalence: 17 registers' next states and one
  register's clock differed, and the spare flop had no partner.

The stage joined 31 pins, left 31, renamed 3 cells (the swap goes through a
third name) and touched 12 nets. The router ended with no violation.

Sign-off run of the trial
-------------------------

``make eco-trial-signoff`` ran the whole sign-off run on the trial tile
(``signoff/iso_tile_eco_trial.toml``), with the frozen check against the routed
DEF of release 1.2. ``ECO_START`` was a copy of the results folder of run
tile_final_8, the layout that the release builds. The first run
(eco_signoff_1), on 4 threads beside the tile's and the top's sign-off
runs, passed every check but record, which had no row for the trial's
configuration yet:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 176 s
   PASS  equiv        5 of 5 items passed, 210 s
   PASS  slack        30 of 30 items passed, 800 s
   PASS  routing      6 of 6 items passed, 1168 s
   PASS  bench        15 of 15 items passed, 1870 s
   PASS  rtl          6 of 6 items passed, 2882 s
   PASS  power        3 of 3 items passed, 2942 s
   PASS  drc          3 of 3 items passed, 2978 s
   PASS  gatesim      24 of 24 items passed, 3015 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iso_tile-eco_trial: run once with --record, and commit it
   SIGNOFF FAIL iso_tile-eco_trial (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

The run with ``--record`` (run eco_signoff_2, 6 threads) wrote the trial's
figures to ``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 220 s
   PASS  equiv        5 of 5 items passed, 337 s
   PASS  slack        30 of 30 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1860 s
   PASS  gatesim      24 of 24 items passed, 1902 s
   PASS  power        3 of 3 items passed, 2804 s
   PASS  ir           2 of 2 items passed, 2875 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iso_tile-eco_trial: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen check compared the trial with the release:

=====================  =====  ==============================================
Figure                 Value  Note
=====================  =====  ==============================================
cells added            0
cells removed          0
cells resized          0
cells moved            2      the name swap of the spare flop and the
                              replaced register; neither cell changed place
nets rerouted          24     the 12 touched nets and 12 neighbours that
                              the router moved to make way
ports, pins, outline   0      changes
base layers            0      changes: every cell, fill included, in place
V5 to M9               0      changes (the tile has nothing there)
=====================  =====  ==============================================

The configuration cannot freeze M1. Each pin that the patch joins is
reached by a V1 via (VIA12) whose bottom lands on M1, and the check counts
that landing as an M1 change: a run that also froze M1 failed on 16 such
changes, of which it printed five, all new VIA12s on joined pins. In the
DEFs of the 24 rerouted nets every M1 shape belongs to a VIA12; no net has
an M1 wire. So the wiring changed from the cells' pins up to M5, the
tile's top layer, and nothing below the pins.

Timing and the clock, from the sign-off extraction of each tile:

===========================================  ==========  ==========
Figure                                       Release     Trial
===========================================  ==========  ==========
setup slack, func, SS                        +43.9 ps    +43.9 ps
hold slack, func, FF                         +7.6 ps     +7.6 ps
clock window, tile pin to flop, SS           160.6 to    160.6 to
                                             185.8 ps    186.0 ps
clock skew (sign-off clock check)            24.1 ps     24.3 ps
``u_config/events[3]`` insertion, SS         168.0 ps    169.5 ps
``u_config/events[3]`` insertion, FF         124.1 ps    125.3 ps
power, workload, TT                          4.613 mW    4.614 mW
===========================================  ==========  ==========

In the trial ``u_config/events[3]`` is the spare flop of group 3, 13 um
from the replaced register, on the same leaf net: its insertion from the
tile pin rose by 1.5 ps at SS and stays inside the 150 to 190 ps window.
The window figures come from the tile alone with a 20 ps clock slew at its
pin, as in the tile clock tree record. The equivalence check proved all
6,666 registers against the synthesized netlist, the renamed spare flop
among them. The rtl check proved 6,417 registers' next states where the
release's proved 6,418. The one more left to its random runs is
``u_sort16.pipeline[3].stage[4].held.q[30]``, far from the patch, which
the proof engine left undecided in this run; the 64 random runs of 20,000
cycles found no difference.


What was not run or not shown
-----------------------------

- The trial covers the tile only. The stage takes the top's folder and
  configuration as well, but no trial was made there.
- The project's own checks (scan shift, clock report, flat timing) were not
  run on the trial tile; the sign-off command's checks were.
- The trial is not the release, and its patch names nets of the release 1.2
  layout. A rebuilt tile needs a new draft.
