The project's own checks
========================

These scripts cover the targets that the sign-off command does not measure.
Each was run once on a deliberately bad input and failed there, and then on
the layouts. The results below come from the sign-off netlists and
parasitics of both levels (``build/signoff/iso_tile`` of run
tile_signoff_3 and ``build/signoff/iso_top`` of the top's first whole run),
run with ``make pin-match vt-mix clock-report flat-timing scan-sim xcheck``.

=================== ===================================== ================================ =======
Check               Bad input that made it fail           Result on the routed block       Verdict
=================== ===================================== ================================ =======
check_floorplan.py  a tile DEF with up_out_obj0[5] moved  all items on both placed levels  pass
                    100 um
pin-match           a LEF copy with up_out_obj0[5] moved  every pin pair of the LEF and    pass
                    one track                             all 15 hops of the placed top
vt-mix              a DEF copy with a third of the LVT    SLVT 3.1% (tile), 0.1% (top);    fail
                    cells renamed SLVT (36.5%)            tile utilization 56.6%
clock-report        a missing SPEF                        insertion 458.5 to 483.9 ps,     fail
                                                          block skew 25.4 ps; tile pin to
                                                          flop 175.4 to 200.1 ps at SS
flat-timing         the fast model against slow flat      lane hops up to 23.5 ps (setup)  fail
                    timing (up to 279 ps)                 and 20.7 ps (hold) apart at SS
scan-sim            chain 2's parity flipped; one SI      eight chains of 13,496 to        pass
                    tied low                              13,513 flops shift 13,641 cycles
xcheck              reply_count's reset removed in a      out_valid and scan_out known     pass
                    scratch copy of the RTL               from cycle 2, RTL and netlists
equiv-tile          an AND2 swapped for an OR2 in the     placed tile equal to its RTL     pass
                    result chain                          (every CI run)
=================== ===================================== ================================ =======

The bench (``tb/iso_tb.sv``) was checked the same way on a stub of the
block: a wrong word, a header a cycle early or late, a reply inside a frame,
a missing or a doubled reply, a stray word, a missing frame and ``out_valid``
high during reset each failed the run at the right cycle. The model's tests
(``tests/test_model.py``) each failed on a broken copy of the model.

The three failing checks stand in ``signoff/pending``. The clock window and
utilization come from the tile's layout (see the tile's clock tree and route
records). The models' clock-to-output arcs come out about 22 ps early against
flat timing on the lane hops. Their views were written one corner a session
from constraints without ``set_driving_cell``, so the known 25 ps of the
clock port's driver is not the cause; the cause is not found yet.

Second pass
-----------

The same checks on the second pass: the 203.04 x 50.76 um tile of run
tile_signoff_4 and the block of run top_final_3, from the netlists and
parasitics of the sign-off runs (``build/signoff/iso_tile`` and
``build/signoff/iso_top``), with
``make pin-match vt-mix clock-report flat-timing scan-sim xcheck`` and
``make xcheck-netlist`` on the routed netlists of both levels.

=================== ========================================================= =======
Check               Result on the routed block                                Verdict
=================== ========================================================= =======
pin-match           every pin pair of the tile's LEF and all 15 hops of the   pass
                    routed top
vt-mix              SLVT 6.9% (tile), 2.1% (top), 6.9% (block); tile          pass
                    utilization 53.98%
clock-report        insertion 470.7 to 491.6 ps at SS; tile pin to flop 161.8 pass
                    to 180.0 ps at SS in every tile; skew at most 17.4 ps in
                    a tile (19.7 at FF) and 21.0 ps in the block (24.5 at
                    FF); the top's registers 0.6 ps (SS) and 7.0 ps (FF)
                    before the block's mean arrival
flat-timing         every tile-boundary pin within 8.4 ps but the 16 of the   fail
                    north scan loop, where the models read up to 37.9 ps (SS)
                    and 27.3 ps (FF) less slack
scan-sim            eight chains of 13,496 to 13,513 flops shift 128 bits     pass
                    each through the AND gates at scan_out
xcheck              out_valid and scan_out known from cycle 2, on the RTL, on pass
                    the synthesized top and on the routed levels
=================== ========================================================= =======

The flat-timing misses have one cause. The views were first written from
the flow's own extraction, whose clock-to-output arcs came out about 4%
slower than the sign-off command's extraction, on which flat timing runs:
16 ps on a 450 ps arc at SS, and lane hops up to 23.5 ps apart. Written
from the sign-off extraction, one corner a session, the lane hops agree
within 4 ps. Paths from the block's scan_in ports into tile 0 then still
differed by 14 to 36 ps, because the port budgets count from the mean
arrival at the registers that a view can see: the top's own registers on
the models, all registers flat, and the top's registers sat 17 to 27 ps
from the block's mean. With the top's registers balanced at both corners
(``runs/top_clock_tree.rst``) those paths agree within 8.4 ps.

What is left is the scan loop at the north end, where the RTL wires tile
15's ``scan_up_out[i]`` to its own ``scan_dn_in[i]``. Such a path leaves and
re-enters one tile, so launch and capture share the tile's clock tree, and
flat timing takes back the early and late difference of the shared part
(clock reconvergence pessimism removal, about 10% of the tile's 170 ps).
The Liberty model of the tile knows only arcs from its pins, so the top on
the models cannot take that credit, and its slack is the lower one: the
models are pessimistic there, by up to 37.9 ps. No view of the tile can
carry that credit. A register of the top between the two pins, beside
tile 15 on its clock leaf, would remove the loop; it was not built, since
it changes the RTL, the scan stitching and the top's clock tree after RTL
freeze.

Chain checks of the floorplan script
------------------------------------

``check_floorplan.py`` traces the scan chains through the nets of the placed
DEF, taking pin directions from the cell LEFs and, at the top, from the
tile's LEF. In the tile it follows each of the 16 chains from its input port
through buffers, inverters, scan flops (SI to QN) and, on a south chain, the
A1 input of its turn select. Each of tile 15's eight turned chains is
followed through B1 and must hold the north chain's flops and then the south
chain's. At the top it follows each block chain from tile 0's
``scan_dn_out[i]`` through the top's scan flops and ``scan_out_gate_i`` to
``scan_out[i]``, and checks ``scan_in``, the nets between adjacent tiles and
tile 15's tied ``scan_dn_in`` and open ``scan_up_out``. Functional loads of
a chain net are passed over, but every chain net must reach exactly one scan
input, select or scan port. A chain that ends in any other cell therefore
fails, as does a net that does not parse or a cell that the LEFs lack.

We ran it with the arguments of ``make check-floorplan`` on the placed DEFs
(``3_place.def``) of both levels from the last whole layout pass. The tile
took 2.0 s and the top 0.7 s, and every check passed:

.. list-table:: Chain checks on the placed DEFs
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - tile chains
     - all 16 end at their own outputs, with 416 or 417 flops
   * - tile scan flops
     - all 6,666 on exactly one chain
   * - turned chains of tile 15
     - all 8 trace from ``scan_up_in[i]`` to ``scan_dn_out[i]``, 833 or 834
       flops
   * - turn selects
     - the AND4 decode of ``tile_id[3:0]`` drives B2 of all 8 selects, and
       its inverter drives A2
   * - top, ``scan_in``
     - each reaches tile 0's ``scan_up_in[i]`` through one buffer
   * - top, column
     - all 240 pin pairs of adjacent tiles share their nets; tile 15's
       ``scan_dn_in`` on TIELO cells and ``scan_up_out`` unloaded
   * - top chains
     - all 8 pass the AND gate with ``scan_en`` to ``scan_out``, with 168 or
       169 of the top's flops
   * - top scan flops
     - all 1,349 on exactly one chain

Each check was then seen to fail on a copy of one of these DEFs with a single
edit (the copies were written under ``build/`` and not kept):

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 50 50

   * - Edit
     - Failing lines
   * - tile, the SI of a flop of chain up0 moved onto the QN net of a flop of
       chain up1
     - chains (up0 "reaches 0 chain stops", up1 "reaches 2"), flop cover
       (832 on none), turned chains
   * - tile, one flop's SI taken off chain dn5
     - chains ("net _1433_ reaches 0 chain stops and runs into u_merge/_1184_
       C2 (OA222x2_ASAP7_75t_L)"), flop cover, turned chains
   * - tile, ``scan_up0_input`` made an AND2x2
     - chains ("runs into scan_up0_input A (AND2x2_ASAP7_75t_R)"), flop
       cover, turned chains
   * - tile, one flop moved from chain up1 into chain up0
     - lengths ("415 to 417 flops")
   * - tile, B1 of ``scan_turn_2`` moved onto the end of chain up3
     - turned chains (up2dn2 reaches no stop, up3dn3 reaches two selects)
   * - tile, the decode's D moved from ``tile_id[3]`` to ``tile_id[2]``
     - turn selects ("decode takes ... tile_id[2], tile_id[2]")
   * - tile, B2 of ``scan_turn_3`` moved onto the ``scan_pass`` net
     - turn selects ("B2 takes scan_turn_decode Y through load_slew3352,
       scan_turn_inverter inverted")
   * - tile, and top, one closing parenthesis removed from a port's net
     - "32963 nets read: 1 unread" (8517 at the top), with the chain or
       ``scan_in`` line behind it
   * - top, tile 15's ``scan_dn_in[0]`` on a net of its own, on a TIEHI net,
       or on its own ``scan_up_out[0]`` net
     - tile 15 ("has 0 drivers", "comes from g_tile[10].u_tile_176 H", and
       both halves for the loop)
   * - top, tile 5's ``scan_up_in[3]`` on a net of its own
     - column ("tile 4 scan_up_out[3] and tile 5 scan_up_in[3]")
   * - top, tile 0's ``scan_up_in[0]`` moved onto ``scan_in[1]``'s buffered
       net
     - ``scan_in`` ("comes from port scan_in[1] through input323")
   * - top, one flop's SI taken off chain 0; B of ``scan_out_gate_0`` moved
       off ``scan_en``; ``scan_out_gate_0`` made an OR2x2; a flop of chain 0
       given a cell name that the LEFs lack
     - top chains (the last "pin SI of ... is not in the LEFs") and top flop
       cover
   * - top, one flop moved from chain 0 into chain 1
     - shares ("167 to 170 flops")
   * - top, A and B of ``scan_out_gate_0`` swapped
     - none, as intended, because repair may swap them

A cell name missing from the LEFs in the tile stops the tile's checks at the
older "cell is known" line, before the chains, so the tracer's own miss was
seen at the top only. The routed DEFs of the same pass trace as well, but
there the tile's decode check fails, because a later optimization replaced
``scan_turn_decode`` (``remap4175``, an INVx2, drives ``scan_turn``). The
check is therefore meant for the placed DEF, which CI gives it. The chains'
inversion and their order by location are not checked here. The shift
simulation (``make scan-sim``) takes the inversion from the layout.

Checks on the final layouts (tile_signoff_6, top_signoff_5)
------------------------------------------------------------

The project's checks ran on the netlists and parasitics that the whole
sign-off runs tile_signoff_6 and top_signoff_5 left, with ``make pin-match
vt-mix clock-report flat-timing scan-sim xcheck worst-paths``. Every check
passed:

=================== ========================================================= =======
Check               Result                                                    Verdict
=================== ========================================================= =======
pin-match           261 pins a side, every pair of abutting tiles on one net, pass
                    wired straight across the channel
vt-mix              SLVT 6.1% (tile), 1.8% (top), 6.1% (block); tile          pass
                    utilization 53.79%
clock-report        insertion 466.1 to 488.4 ps at SS; tile pin to flop 158.9 pass
                    to 178.5 ps at SS in every tile; skew at most 18.8 ps in
                    a tile (22.1 at FF) and 22.3 ps in the block (25.7 at
                    FF); the top's registers 4.7 ps (SS) and 0.8 ps (FF)
                    after the block's mean arrival
flat-timing         8,432 tile pins at SS and FF in the func and shift        pass
                    modes, within 4.8 ps (setup) and 3.9 ps (hold)
scan-sim            eight chains of 13,496 to 13,513 flops, all 108,005 scan  pass
                    flops, shift 128 bits each through the AND gates
xcheck              out_valid and scan_out known from cycle 2, on the RTL,    pass
                    on the synthesized top and on the routed levels
worst-paths         every group of the tile timed; worst from a register      pass
                    +46.8 ps (window stage 9 to 10)
=================== ========================================================= =======

The flat-timing check now times both views on the constraints that the
model view resolves (run record "Scan chains turned in tile 15"). Before
that change, on the same layouts, it read a 13.1 ps hold difference on tile
0's ``scan_up_in`` at SS, which came from the two views picking different
registers for the port budgets' mean arrival. With the typical tile model
in place of the slow one, the check fails on every tile (182.1 ps on the
lane pins), as it must.

Checks on the release 1.1 layouts (tile_signoff_7, top_signoff_6)
-----------------------------------------------------------------

The same checks ran on the netlists and parasitics of runs tile_signoff_7
and top_signoff_6, with ``make pin-match vt-mix clock-report flat-timing
scan-sim xcheck worst-paths scan-en-rule lockstep lockstep-fault
power-record``, one after the other in 8 minutes. Every check passed:

=================== ========================================================= =======
Check               Result                                                    Verdict
=================== ========================================================= =======
pin-match           261 pins a side, every pair of abutting tiles on one net, pass
                    wired straight across the channel
vt-mix              SLVT 9.1% (tile), 2.0% (top), 9.1% (block); tile          pass
                    utilization 53.56%
clock-report        insertion 464.3 to 493.4 ps at SS; tile pin to flop 157.6 pass
                    to 183.9 ps at SS over the sixteen tiles; skew at most
                    25.6 ps in a tile (20.5 at FF) and 29.0 ps in the block
                    (24.0 at FF); the top's registers 0.2 ps after (SS) and
                    5.4 ps before (FF) the block's mean arrival
flat-timing         the tile pins at SS and FF in the func and shift modes,   pass
                    within 3.9 ps (setup) and 3.2 ps (hold)
scan-sim            eight chains of 13,496 to 13,513 flops, all 108,005 scan  pass
                    flops, shifted 13,641 cycles
xcheck              out_valid and scan_out known from cycle 2, on the RTL,    pass
                    on the synthesized top and on the routed levels
worst-paths         every group of the tile timed; worst from a register      pass
                    +31.2 ps (decision), clock gate enables +158.5 ps
scan-en-rule        both testbenches stopped by a ``scan_en`` change          pass
lockstep            thirteen cases against release 1.0, no output difference  pass
lockstep-fault      the merge's step enable without the replay start caught   pass
power-record        every row of the power table read, sums within 0.1%       pass
=================== ========================================================= =======

The lock-step check and its fault run are described in their own run
record ("Release 1.1 against release 1.0 in lock-step").

Checks on the release 1.2 layouts (tile_signoff_8, top_signoff_7)
-----------------------------------------------------------------

The same checks ran on the netlists and parasitics of runs tile_signoff_8
and top_signoff_7, one after the other in 15 minutes, beside the end of
the top's sign-off run. Every check passed:

=================== ========================================================= =======
Check               Result                                                    Verdict
=================== ========================================================= =======
pin-match           261 pins a side, every pair of abutting tiles on one net, pass
                    wired straight across the channel
vt-mix              SLVT 11.6% (tile), 2.3% (top), 11.5% (block); tile        pass
                    utilization 53.31%, spare cells counted
clock-report        insertion 464.1 to 492.8 ps at SS; tile pin to flop 157.3 pass
                    to 183.3 ps at SS over the sixteen tiles; skew at most
                    25.2 ps in a tile (22.3 at FF) and 28.7 ps in the block
                    (25.9 at FF); the top's registers 3.2 ps after (SS) and
                    0.5 ps before (FF) the block's mean arrival; the spare
                    flops, whose clock pins are tied, left out
flat-timing         the tile pins at SS and FF in the func and shift modes,   pass
                    within 3.8 ps (setup) and 2.8 ps (hold)
scan-sim            eight chains of 13,496 to 13,513 flops, all 108,005 scan  pass
                    flops but the 591 spare flops, shifted 13,641 cycles
xcheck              out_valid and scan_out known from cycle 2                 pass
worst-paths         every group of the tile timed; worst from a register      pass
                    +43.7 ps (decision), clock gate enables +238.5 ps
scan-en-rule        both testbenches stopped by a ``scan_en`` change          pass
lockstep            thirteen cases against release 1.0, no output difference  pass
lockstep-fault      the merge's step enable without the replay start caught   pass
power-record        every row of the power table read, sums within 0.1%,      pass
                    spare cells a class of their own
=================== ========================================================= =======

The RTL of release 1.2 is that of release 1.1, so the lock-step check
compares the same pair of RTL as before.

