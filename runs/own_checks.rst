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
