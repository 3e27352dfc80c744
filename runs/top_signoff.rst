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

