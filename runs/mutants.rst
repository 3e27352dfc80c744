Mutants on the top testbench
============================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and needs 85% and 70% of them caught by the twelve
testbench runs.

========================== ============ ============
Run                        All modules  Control
========================== ============ ============
signoff_mut_top (first)    21 of 30     16 of 20
signoff_mut_top3 (after)   26 of 30     16 of 20
========================== ============ ============

Nine survivors of the first draw were worked one by one. Five were missing
tests:

- a slot pair that fills the last capture place and drops its second object
  (tile 3), now in ``strips``
- a second waiting reply in tile 5 with an even value, now in ``r4_readback``
- a reset that starts one cycle late: the interface allowed two cycles before
  ``out_valid`` had to fall, while the design needs one. The interface now
  states the first edge after the low sample, and the bench holds it
- the eta sign bit of a candidate in tile 10, whose strip holds only positive
  eta. ``strips`` now opens every tile to the full eta range for two events,
  so that every tile sees objects of both signs
- the reply guard of the result chain (tile 6), exposed by reads that reach
  the tile while the empty header slot of a frame passes

Four cannot be seen at the ports, and no test was forced on them:

- the link 1 deskew delay recomputed while no event runs (17): every way into
  an event loads both delays
- one key bit at the layer-5 compare of sorter lanes 14 and 15 (24): those
  inputs always enter empty, so the compare's result never changes
- a constant bit of tile 15's chain input (27), which is always zero at the
  top of the column and travels only with valid low
- a decision counter of tile 3 that stops one count early (29), whose loads
  are overwritten before the next event's results leave

The control survivors 91, 96, 97 and 106 were not worked, since that bar is
met. Survivor 91 (tile 2's reply buffer taking a third reply) needs three
reads of tile 2 inside one frame.
