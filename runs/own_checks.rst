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
