Hand-off views from a clean checkout
====================================

``make handoff THREADS=8`` ran in a fresh clone of commit b358a18 with an
empty ``build/`` folder. It synthesized both levels, took the tile and then
the block to GDS, wrote the tile's LEF and Liberty at SS, TT and FF from
the sign-off command's extraction, wrote the block's LEF, ran the sign-off
command's parasitics and slack checks on both levels, and copied the views
to ``build/handoff``. It took 9 minutes 11 seconds and ended with exit 0:

.. code-block:: text

   build/handoff/iso_tile:
     iso_tile.gds  iso_tile.lef  iso_tile.v  SS.spef  TT.spef  FF.spef
     iso_tile_slow.lib  iso_tile_typical.lib  iso_tile_fast.lib
     iso_tile_func_SS.sdc  iso_tile_func_TT.sdc  iso_tile_func_FF.sdc
     iso_tile_shift_SS.sdc  iso_tile_shift_TT.sdc  iso_tile_shift_FF.sdc
   build/handoff/iso_top:
     iso_top.gds  iso_top.lef  iso_top.v  SS.spef  TT.spef  FF.spef
     iso_top_func_SS.sdc  ...  iso_top_shift_FF.sdc

The clean build gave the same files as the build that the sign-off runs
judged (tile_signoff_4, top_signoff_3): both synthesized netlists, both
final DEFs, the tile's LEF and its slow and fast Liberty, and the block's
SS parasitics are equal line for line once the date and generator lines
are left out. The layout steps run at 8 threads, and a different thread
count is not known to give the same layout.

The constraints are those that the sign-off command applied, in ns, one
file for each mode and corner, with each port delay's reference pin
resolved to a register at the mean arrival. The three SPEF files of a
level are equal, since the kit has one set of extraction rules. The
block's LEF is an abstract of the routed block; the block has no timing
model of its own, and the chip times it from its netlist and parasitics
with the tile's Liberty models (integration notes, Views).
