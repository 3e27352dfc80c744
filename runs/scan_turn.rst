Scan chains turned in tile 15
=============================

``make flat-timing`` on the second full pass found the tile's models up to
37.9 ps (SS) and 27.3 ps (FF) more pessimistic than flat timing on the 16
pins where the top wired tile 15's ``scan_up_out[i]`` back to its own
``scan_dn_in[i]`` (run record "The project's own checks"). A path that
leaves a tile and re-enters it shares the tile's clock tree, and flat timing
credits the shared part, which a Liberty model of the tile cannot carry.
The loop itself had to go.

Change
------

- The top ties tile 15's ``scan_dn_in`` low and leaves its ``scan_up_out``
  open (commit a07d9fb, the RTL change named in the specification's RTL
  freeze section).
- The scan stitching adds an AO22 at the head of each south chain of every
  tile, with an AND4 of ``tile_id`` and an inverter as its selects. Where
  ``tile_id`` is 15 the south chain starts from the end of its own north
  chain, elsewhere from ``scan_dn_in`` (``flow/scan_stitch.tcl``). The tile
  stays one layout for all sixteen places.
- The final trace of the tile writes the 16 chains and the 8 turned ones to
  the stitching record, and the block tracer decides each select from the
  tie cells on the tile's ``tile_id``.

Results
-------

=============================== ======================= =======================
Figure                          Before (second pass)    After (tile_final_4,
                                                        top_final_4)
=============================== ======================= =======================
Block chains                    13,496 to 13,513 flops  13,496 to 13,513 flops
Models against flat, SS and FF  37.9 ps on the loop     4.8 ps (setup), 3.9 ps
                                pins, 8.4 elsewhere     (hold), both modes
Turn path hold at FF, tile      (none)                  20.4 ps or more
Tile cells                      36,163                  35,874
=============================== ======================= =======================

``make scan-sim`` on the routed levels shifted all eight chains (13,641
cycles, each chain's 128 check bits known and equal). The tracer fails on a
block netlist where tile 15's ``tile_id`` is tied to 14 (no path on any
chain) and where tile 3's is tied to 15 (28,013 of 108,005 flops on the
chains).

Two side effects had to be mended in the tile:

- The select cells moved a few cells in placement, and the tree builder
  answered with two more trunk stages: 179.9 to 195.8 ps from the tile pin
  at SS, 1,087 flops over the window (run record "Tile clock tree"). A
  skew limit of 40 ps instead of 25 brought the tree back to 8 levels.
- That tree needed 71 more hold buffers, and the routed tile came to
  54.03% against 54%. The hold margin of the flow went from 10 ps to 9 ps,
  which took 361 cells off (53.79%).

The model check also had to time both views on one set of port budgets.
The budgets count from a register at the mean clock arrival, which the
constraints pick from the registers a view shows: on the new layouts a top
register at 429.8 ps (SS, early) on the model and a tile flop at 415.2 ps
flat. That read as a 13.1 ps hold difference on tile 0's ``scan_up_in``,
from the budget and not from the model. The flat view now reads the
constraints as the model view resolved them, as the hand-off constraints
are resolved. A model from the typical corner in the slow check fails it
(182.1 ps on the lane pins), so the check still catches a wrong model.

Not checked: fault coverage of the new select logic (design review, T6).
