Release 1.3: the drop flag by a metal-only ECO
==============================================

Release 1.3 sets bit 16 of every result word when the tile's capture
dropped an object of that event (specification, RTL freeze). It is built
from spare cells on release 1.2's routed tile, which ``make`` still
builds from the unchanged sources, and the top's own layout is release
1.2's. ``make tile-eco`` checks the rebuilt layouts of release 1.2 against
``eco/release_1.2.fingerprint``, applies ``eco/iso_tile_layout.patch`` with
the ECO stage (``flow/eco.tcl``) in the flow variant ``eco``, and runs the
flow's final report and GDS. ``make top-eco`` copies release 1.2's top
layout into the same variant of the top and merges the new tile GDS.

The patch
---------

The RTL change (``eco/rtl.patch``) is two registers and an OR of the
capture's drop signals. Its nets were found in release 1.2's routed
netlist by their drivers, and the patch names them in its header. The
logic uses 14 spare cells of four groups in the south band:

======================== ============= =================================================
Spare cell               Group at x    Function
======================== ============= =================================================
NAND2, AO32              g02, 42 um    a track dropped: ``track_valid[11]`` and a track,
                                       or ``track_valid[10]`` and two
BUFx2                    g11, 194 um   ``cand_valid[2]`` from the east end of the band
NAND2, AO32              g06, 108 um   a candidate dropped, the same way
NOR2, AOI21              g06           next ``drop_seen``: cleared by reset, start or
                                       cancel, else set by a drop or held
SDFHx1, INVx1            g06           ``drop_seen`` on ``clknet_leaf_32_clk``
OA22, INVx1              g07, 126 um   next ``dropped``: ``drop_seen`` at the close, else
                                       held
SDFHx1                   g07           ``dropped`` on ``clknet_leaf_33_clk``
AO21                     g07           bit 16 of the output flop: the flag with a result
                                       word, else the chain's bit
BUFx2                    g07           the scan shift from ``drop_seen`` to ``dropped``
======================== ============= =================================================

Both flops take the RTL's register names (``u_capture/drop_seen$_DFFE_PP_``
and ``u_capture/dropped$_DFFE_PP_``), so that the equivalence and RTL checks
pair them. They join chain ``dn4`` behind ``u_result_chain/chain_data[0]``,
at positions 350 and 351 of the tile's chain, which grows from 417 to 419
flops. The stage joined 54 pins, left 40, created 14 nets, renamed 2 cells
and touched 39 nets, and the router ended with no violation. ``make
handoff`` marks the 14 cells as used in ``iso_tile_spares.txt`` and
counts 526 spare cells left in the tile.

Runs
----

Each try was judged by the sign-off command's frozen, equivalence,
electrical, slack and clock checks on the ECO'd tile, about 20 minutes
a run. Equivalence with the patched RTL's synthesis passed at the first
try, which confirmed the polarity of every net that the patch reads.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Finding
     - Fix
   * - tile_eco_1
     - slew 0.396 ns at SS (limit 0.32) at ``spare_g07_ao21/A1``:
       ``insert_result`` came from an INVx1 at x = 21 um, 105 um away
     - take ``insert_result`` from the INVx3 of the output muxes at
       x = 108 um
   * - tile_eco_2
     - slew 0.328 ns at SS at ``spare_g06_ao32/A1``: ``cand_valid[2]``
       from an INVx1 80 um away
     - the buffer of ``spare_g11`` beside the source
   * - tile_eco_3
     - every check passed; hold 6.7 ps at FF in shift mode from
       ``drop_seen`` to ``dropped``'s ``SI``, below the tile's 7.6 ps
     - the buffer of ``spare_g07`` between the two flops
   * - tile_eco_4
     - every check passed (tile_eco_signoff_1)
     - \-

Sign-off run of the tile
------------------------

``signoff run signoff/iso_tile_eco.toml --record`` (run
tile_eco_signoff_1, 8 threads) on tile_eco_4, with the patched copy's
design and bench, passed every check and wrote the configuration's
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 170 s
   PASS  equiv        5 of 5 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 692 s
   PASS  bench        15 of 15 items passed, 748 s
   PASS  coverage     3 of 3 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  gatesim      24 of 24 items passed, 1638 s
   PASS  power        3 of 3 items passed, 2606 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 353 s
   SIGNOFF PASS iso_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

The frozen check against release 1.2's routed DEF:

=====================  =====  ===============================================
Figure                 Value  Note
=====================  =====  ===============================================
cells added            2      the two spare flops under the RTL's names
cells removed          2      the same flops under their spare names
cells moved            0
cells resized          0
nets rerouted          118    the 39 touched nets and 79 that the router
                              moved to make way
ports, pins, order     0      changes
base layers            0      changes: every cell, fill included, in place
V5 to M9               0      changes (the tile has nothing there)
=====================  =====  ===============================================

Before and after, at SS for setup and FF for hold, with sign-off's
extraction:

==============================  ==================  ==================
Figure                          Release 1.2         Release 1.3
==============================  ==================  ==================
setup slack                     +43.9 ps            +43.7 ps
hold slack                      +7.6 ps             +7.6 ps
tile clock latency, mean        178.4 ps            178.4 ps
tile clock skew                 24.1 ps             24.4 ps
port skew                       12.4 ps             12.4 ps
wire length                     298,401 um          298,946 um
power on the workload (TT)      4.613 mW            4.619 mW
lines, branches covered         100%, 98.8%         100%, 99.2%
mutants, all and control        100%, 90%           100%, 90%
==============================  ==================  ==================

Sign-off run of the top
-----------------------

``signoff run signoff/iso_top_eco.toml --record`` (run top_eco_signoff_1,
14 threads) on release 1.2's top layout with the ECO'd tile's views passed
every check and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 118 s
   PASS  macros       7 of 7 items passed, 58 s
   PASS  slack        36 of 36 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 820 s
   PASS  drc          3 of 3 items passed, 4187 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 194 s
   SIGNOFF PASS iso_top-eco: 31 passed; not applicable: antenna, rebuilt, record

Its slack (+169.6 ps setup at SS, +8.3 ps hold at FF), IR drop (1.47%),
clock latency and skew are those of release 1.2, and the block draws
78.03 mW against 77.93 mW. Coverage reads 99.6% of lines and 98.8% of
branches, and the mutants 86.7% and 85% (17 of 20 control mutants, mutant
102 now caught by the counted run ``+test=ties,wrap_tail``).

An earlier start of this run (top_eco_signoff_0) stopped at its frozen
check: ``error run: frozen.start is the final layout itself``. The top's
DEF of release 1.3 is release 1.2's byte for byte, and the command
refuses a start equal to the final layout. The frozen table now starts
from release 1.2's routed netlist and keeps ports, netlist, clock tree
and logic, and ``make eco-fingerprint-top`` holds every section of the
top's DEF to release 1.2's fingerprint. A start from release 1.2's
database failed to load (``incompatible database schema revision``).

The planted faults each failed the run ``+test=strips,drops,drop_saturation``,
the stuck-at-1 fault every run, for example:

.. code-block:: text

   drop_flag_no_start_clear: caught by bench:run/test=strips,drops,drop_saturation:
     BENCH FAIL: strips,drops,drop_saturation, 10 errors, first at cycle 568:
     frame 2 word 1: expected 40c07d13cf660022, got 40c07d13cf670022

Checks of the ECO
-----------------

- ``make eco-fingerprint`` passed on the rebuilt layouts of release 1.2
  and failed on a copy of the tile's DEF with one cell moved by one site:
  ``FAIL iso_tile COMPONENTS item 68740
  (u_window_chain/g_stage\[5\].u_stage/_0805_) differs``.
- ``make mask-changes`` passed. No layer below V1 differs, M1 included,
  since every new V1 lands inside its pin's own M1 shape (65 of the 282
  changed V1 shapes stand on pins that the patch names). The tile's V1 to
  M5 differ, and the block's by exactly sixteen times as many polygons.
  It failed on a tile GDS with one cell moved (22 faults, from the wells
  to M1), and on an M1 stub away from a via.
- ``make lockstep-eco`` compares the patched copy with release 1.2 on its
  15 cases and 8 runs from random starts, with the flags that the copy's
  model predicts (288 words in the workload, 108 in ``drops``, 1,084 in
  ``drop_saturation``). ``make lockstep-eco-fault`` sees it fail on a copy
  with the flag one event late.
- The clock report lists the two flops by name (``REPORT_FLOPS``): both lie at 165.3 to 166.3 ps from the tile pin at SS in every tile, on
  leaves whose other flops are at the same arrival, and the tiles' flops
  at 157.3 to 183.6 ps. At FF they read 114.6 to 119.4 ps.

Not done
--------

- The frozen check cannot tell a rename from a removed and an added cell,
  so the two flops count in both figures. Their cells, places and masters
  are those of release 1.2, which the base layers item checks.
- The lock-step rule for a frame cut by a reset is in the check, but no
  case has a flagged word in a cut frame.
- The patch names nets of release 1.2's layout, so a rebuilt tile needs a
  new patch. The fault patches name lines of the patched copy and must be
  written again if ``eco/rtl.patch`` changes.
