Scan enable rule
================

In their flow mode, which synthesis and layout use, both levels' constraints
give every path from ``scan_en`` a multicycle of 10 cycles for setup and 9
for hold, with the reason that ``scan_en`` moves only while the clock runs at
the 10 ns shift rate. Sign-off times ``func`` and ``shift`` with ``scan_en``
held by case analysis, so no sign-off check ever sees it change. Until now
no testbench held the rule either.

The rule
--------

The exception times a change of ``scan_en`` as launched by a rising edge of
``clk`` with up to 400 ps of input delay and captured ten 1.0 ns cycles
later, with hold checked at the launch edge. A change is therefore safe when
it comes at or after a rising edge and at least 9.6 ns before the next one.
The rule is about the clock period around each change, not about how far
apart two changes are: a change at 1 GHz breaks it however long
``scan_en`` was stable before, while several changes inside one stretched
period of the clock meet it.

Both benches now assert the rule. Each change of ``scan_en`` after time zero
is timed, and the next rising edge of ``clk`` asserts that at least 9.6 ns
have passed since it. A change in the time step of an edge counts as
launched by that edge. The top testbench (``tb/iso_tb.sv``) holds ``scan_en``
low in all twelve runs of the sign-off bench, so there the assertion has
nothing to judge but a bad input. The shift bench (``tests/iso_scan_tb.sv``)
now starts with ``scan_en`` low and raises it 100 ps after its first rising
edge, which is a legal change, and then shifts as before.

Seen to fail
------------

``make scan-en-rule`` runs both benches on a bad input and passes only when
the rule stopped each run. It was run on the routed netlists of the last full
pass, whose chains still leave tile 15 at its north pins and come back in.
The tile netlist was taken from a partial run on the same layout, because a
later tile run had already replaced the one of the full pass, and the
stitching record was left out, because the one in the layout folder is
already that of the new tile::

    make scan-en-rule CHECK_TOP_NETLIST=build/signoff/iso_top/layout/final.v \
      CHECK_TILE_NETLIST=build/signoff/iso_tile.quick/layout/final.v TILE_SCAN_RECORD=none

The top testbench, with ``+scan_en_change=300`` raising ``scan_en`` at the
falling edge of cycle 300, failed on the RTL::

    MISMATCH cycle 301: scan_en changed at 301.000 ns, 0.500 ns before the rising edge at 301.500 ns (9.6 ns needed)
    BENCH FAIL: workload, 10 errors, first at cycle 301: scan_en changed at 301.000 ns, ...

The shift bench, with ``+scan_en_ns=5`` moving the change to the falling
edge, as a tester that drives ``scan_en`` with the other inputs would, failed
at the first edge after it::

    FATAL: tests/iso_scan_tb.sv:89: SCAN FAIL: scan_en changed at 10.000 ns, 5.000 ns before the rising edge at 15.000 ns (9.6 ns needed)

The sign-off command runs the top testbench in Verilator, whose first build
of the assertion never fired: it took the plain ``@(scan_en)`` block that
timed the change for combinational logic. With the block on edges of
``scan_en``, the Verilator build of the sign-off bench prints the same
miss at cycle 301 before the RTL's own merge check stops the run at 342 ns.

=================================== ================================== ===================
Run                                 Change of ``scan_en``              Result
=================================== ================================== ===================
top testbench, 12 sign-off runs     none                               BENCH PASS (each)
top testbench, workload             falling edge of cycle 300, 1 GHz   fail at cycle 301
shift bench                         100 ps after the first edge        SCAN PASS, 8 chains
shift bench, ``+scan_en_ns=0.4``    9.6 ns before the next edge        SCAN PASS, 8 chains
shift bench, ``+scan_en_ns=0.5``    9.5 ns before the next edge        fail at 15 ns
shift bench, ``+scan_en_ns=5``      falling edge                       fail at 15 ns
=================================== ================================== ===================

Before these changes neither bench could see the rule broken: the top
testbench never moved ``scan_en``, and the shift bench held it high from time
zero.

Not checked
-----------

- The shift bench was not run on the new netlists, whose chains turn inside
  tile 15.
- The simulations have no delays, so the hold side of the rule (a change
  never ahead of the edge that launches it) is held only as far as the
  time step goes.
- The integration notes give every port, ``scan_en`` among them, 4.0 ns of
  input delay in scan shift. The rule allows ``scan_en`` only 400 ps after an
  edge, or a longer clock period around the change, and the notes do not say
  so yet.
