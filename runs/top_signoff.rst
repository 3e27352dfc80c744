Top sign-off
============

First whole run
---------------

The first whole run of ``signoff run signoff/iso_top.toml`` on the routed
block with the routed tile's views took 100 minutes on 4 threads, beside
the tile's own runs. It failed on three items:

.. code-block:: text

   fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input":
        link0_data[36], link0_data[37], link0_data[38], link0_data[39], link0_data[48] and 15 more
   fail iso_tile: build/signoff/iso_tile/report.json says OPEN, but changed since: rtl/iso_pkg.sv, ...
   error run: runs/signoff.csv has no row for iso_top: run once with --record, and commit it

Every other check passed: timing in both modes at SS, TT and FF, DRC, LVS,
the grid, IR drop, power, equivalence with the synthesized netlist and with
the RTL, crossings, the testbench, gate-level simulation from random starts,
coverage and mutants.

==========================  ====================
Figure                      Value
==========================  ====================
setup, func, SS / TT / FF   +233.6 / +307.8 / +336.3 ps
hold, func, SS / TT / FF    +29.9 / +16.0 / +7.4 ps
setup, shift, SS            +5633.6 ps
register clock latency, SS  461.5 ps, skew 7.4 ps
port register skew          4.3 ps
IR drop, VDD and VSS        1.29%, 1.25% (limit 2%)
power on the workload, TT   116.0 mW (112.4 mW in the tiles)
coverage, lines / branches  99.5% / 98.8%
mutants, all / control      27 of 30 / 16 of 20
logic cells                 3,690
cells over all levels       468,618
==========================  ====================

The causes, and what followed:

- Bits 53:48 and 39:36 of a link word belong to no field of the interface's
  word formats, so no register reads them. They are now listed as allowed
  unread inputs with that reason.
- The tile's run that the check found was the second one, which was open on
  gate-level simulation. The tile's third run passed on the current RTL and
  layout and is now the one under ``build/signoff/iso_tile``.
- The figures are recorded by the next whole run (``--record``).

Second run
----------

The second whole run, with --record, passed every check on the same layout
(109 minutes on 4 threads, which DRC took from start to end while the
other checks ran beside it)::

    SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

==========================  ====================
Figure                      Value
==========================  ====================
setup, func, SS / TT / FF   +233.6 / +307.8 / +336.3 ps
hold, func, SS / TT / FF    +29.9 / +16.0 / +7.4 ps
setup, shift, SS            +5633.6 ps
register clock latency, SS  461.5 ps, skew 7.4 ps
register clock slew         23.1 ps
port register skew          4.3 ps
IR drop                     1.29% (limit 2%)
DRC                         0 markers beyond the stock classes (146,302 in
                            them), on 357 of 1,785 windows
==========================  ====================

The worst hold slack, 7.4 ps at FF, is the least margin of the run: the
layout's repair aimed at 10 ps with the flow's own extraction.


Third and fourth runs: the second pass
--------------------------------------

The third whole run (top_signoff_3) judged the block of run top_final_2,
with the 54.00 um tile pitch, the SLVT chain of the top's registers and
the tile views from the sign-off extraction. It was stopped after 25
minutes, with lock, design, bench, coverage, mutants and lvs passed, when
the four-state simulation of the routed netlists showed three scan outputs
unknown after reset (``runs/top_scan.rst``). The fourth (top_signoff_4)
judged the block of run top_final_3, whose chains end on AND gates with
scan_en, on 10 threads with --record, and passed every check that applies
in 54 minutes::

    PASS  drc          3 of 3 items passed, 3224 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

==========================  ==================================================
Figure                      Value
==========================  ==================================================
setup, func, SS / TT / FF   +188.5 / +298.3 / +355.6 ps
hold, func, SS / TT / FF    +30.8 / +15.8 / +6.9 ps
setup, shift, SS            +5588.5 ps
worst setup path, SS        scan_in[5] to tile 0's scan_up_in[5]
worst hold path, FF         link0_data[7] to u_link_rx0/payload[7]
register clock slew, TT     19.1 ps
port register skew, SS      2.5 ps
IR drop                     1.47% VDD, 1.30% VSS (limit 2%)
power, workload at TT       120 mW
coverage                    99.5% of lines, 98.8% of branches
mutants, all / control      26 of 30 / 16 of 20
DRC                         0 markers beyond the 13 stock classes (158,853 in
                            them), on 392 of 1,958 windows
levels                      the tile's report (tile_signoff_4) says PASS
==========================  ==================================================

The worst hold slack, 6.9 ps at FF on a link input with its minimum input
delay of 0, is again the least margin of the run. The mutant check drew
other mutants than before (26 of 30 caught against 27 before); its
survivors are listed in its report and were not worked here.

The fifth whole run (top_signoff_5) judged the block of run top_final_4,
built on the tile of tile_final_4, with tile 15's ``scan_dn_in`` tied low
and its chains turned inside it. On 14 threads with --record it passed
every check that applies in 38 minutes::

    PASS  drc          3 of 3 items passed, 2287 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

==========================  ==================================================
Figure                      Value
==========================  ==================================================
setup, func, SS / TT / FF   +200.9 / +308.9 / +339.1 ps
hold, func, SS / TT / FF    +30.7 / +17.1 / +9.5 ps
setup, shift, SS            +5600.9 ps
worst setup path, SS        scan_in[6] to tile 0's scan_up_in[6]
worst hold path, FF         within u_link_rx1's deskew line
register clock slew, TT     20.5 ps
port register skew, SS      2.2 ps
IR drop                     1.44% VDD, 1.27% VSS (limit 2%)
power, workload at TT       119.1 mW
coverage                    99.5% of lines, 98.8% of branches
mutants, all / control      26 of 30 / 17 of 20
DRC                         0 markers beyond the 14 stock classes (155,902 in
                            them), on 392 of 1,958 windows
levels                      the tile's report (tile_signoff_6) says PASS
==========================  ==================================================

The survivors of the mutant draw are those of run record "Mutants"; the
benches caught control mutant 91 this time.

Release 1.1 (top_signoff_6)
---------------------------

The top of run top_final_6, built on the views of tile_final_7, went
through the whole sign-off run with ``--record`` on 8 threads in 61
minutes, of which the DRC windows took 50:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  gatesim      24 of 24 items passed, 296 s
   PASS  power        3 of 3 items passed, 338 s
   PASS  ir           2 of 2 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 553 s
   PASS  drc          3 of 3 items passed, 3682 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS on the tile models is +190.2 ps (``rst_n`` into the reset
hold counter) and hold at FF +6.1 ps on a path from the same port. The drop from
the M9 straps is 1.40% on VDD and 1.27% on VSS, and the block draws
80.08 mW on the workload at TT, each tile counted with the 4.756 mW of its
own run. The run started before the ``wrap_tail`` extra bench was added to
the configuration, so its mutant check counted the twelve locked cases
alone: 26 of 30 and 16 of 20.

Release 1.2 (top_signoff_7)
---------------------------

The top of run top_final_7, with its 15 spare groups and built on the
views of tile_final_8, went through the whole sign-off run with
``--record`` on 8 threads in 112 minutes, beside the tile's and the trial
ECO's runs, which slowed its DRC windows most:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  power        3 of 3 items passed, 495 s
   PASS  ir           2 of 2 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  drc          3 of 3 items passed, 6435 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS iso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS on the tile models is +169.6 ps (``scan_in[6]`` into tile 0's
``scan_up_in[6]``) and hold at FF +8.3 ps (a scan hop within the link
receiver's delay line). The drop from the M9 straps is
1.47% on VDD and 1.27% on VSS, and the block draws 77.93 mW on the
workload at TT, each tile counted with the 4.613 mW of its own run. The
mutant check caught 26 of 30 and, with the ``wrap_tail`` extra bench, 17
of 20 (16 of 20, 80%, by the design's own bench, which binds at a
release). Lines and branches are covered 99.6% and 98.6%.

