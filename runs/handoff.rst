Hand-off views from a clean checkout
====================================

Release 1.4 (commit d7ac80b)
----------------------------

``make handoff THREADS=4`` ran in the fresh clone of commit d7ac80b with an
empty ``HOME`` while its release run of ``make signoff`` was signing off
the tile (run record "make signoff from a clean checkout", release 1.4),
once that run had built both layouts and the tile's views. It took 4
minutes 29 seconds beside the release run and ended with exit 0:

.. code-block:: text

   LEF CHECK PASS iso_tile   (530 LEF pins, 530 DEF pins, 602 shapes, outline 203.04 x 50.76 um)
   LEF CHECK PASS iso_top    (218 LEF pins, 218 DEF pins, 226 shapes, outline 210.816 x 882.9 um)
   PIN MATCH PASS
   LEF PINS PASS: iso_tile, 530 pins as release 1.0
   LEF PINS PASS: iso_top, 218 pins as release 1.0
   LIBERTY CHECK PASS
   SPARE CHECK PASS iso_tile (540 cells in 36 groups; reach 18.63 um; 1.04% of 5,316.3 um2)
   SPARE CHECK PASS iso_top  (225 cells in 15 groups; reach 18.20 um in the band; 2.82% of 859.8 um2)
   HAND-OFF CHECK PASS       (12 SDC files, 1592 (tile) or 656 (top) commands each)

The views are those of the new layout of both levels, of the same kinds
as in release 1.2: no spare cell is used, so the spare lists mark none,
and no mask change list is built. Both LEFs' pins equal release 1.0's;
the top's were placed from release 1.0's table (run record "Release 1.4:
two RTL repairs and a new layout", The top's pins).

Release 1.3 (commit e6e1f4f)
----------------------------

``make handoff THREADS=4`` ran in the fresh clone of commit e6e1f4f while
its release run of ``make signoff`` was signing off the ECO'd tile (run
record "make signoff from a clean checkout", release 1.3), once that run
had rebuilt release 1.2, checked its fingerprint, applied the ECO and built
the new views. It took 5 minutes 50 seconds beside the release run and
ended with exit 0:

.. code-block:: text

   FINGERPRINT PASS build/flow_tile/results/asap7/iso_tile/base/6_final.def build/flow_top/results/asap7/iso_top/base/6_final.def
   MASK CHANGES PASS
   LEF CHECK PASS iso_tile
   LEF CHECK PASS iso_top
   PIN MATCH PASS
   LEF PINS PASS: iso_tile, 530 pins as release 1.0
   LEF PINS PASS: iso_top, 218 pins as release 1.0
   LIBERTY CHECK PASS
   SPARE CHECK PASS iso_tile
   SPARE CHECK PASS iso_top
   HAND-OFF CHECK PASS

The views are those of release 1.3: the ECO'd tile's GDS, netlist, SPEF
and Liberty models, and the block's GDS, netlist and SPEF with the new
tile. Both LEFs' pins equal release 1.0's, and the tile's LEF is release
1.2's byte for byte. Two files are new: ``mask_changes.txt``, the table of
``make mask-changes`` (V1 to M5 changed in the tile and 16 times as many
polygons in the block, nothing below V1), and a ``use`` column in
``iso_tile_spares.txt``, which marks the 14 spare cells that the ECO wired
and counts what is left in each group (526 spare cells). The twelve
constraint files read back with 1592 (tile) or 656 (top) commands, as in
release 1.2.

Release 1.2 (commit cf94a97)
----------------------------

``make handoff THREADS=4`` ran in the fresh clone of commit cf94a97 while
its release run of ``make signoff`` was signing off the levels (run record
"make signoff from a clean checkout", release 1.2), once that run had
built both layouts and the tile's views. It took 10 minutes 51 seconds
beside the release run and CI, and ended with exit 0:

.. code-block:: text

   LEF CHECK PASS iso_tile   (530 LEF pins, 530 DEF pins, 602 shapes, outline 203.04 x 50.76 um)
   LEF CHECK PASS iso_top    (218 LEF pins, 218 DEF pins, 226 shapes, outline 210.816 x 882.9 um)
   PIN MATCH PASS
   LEF PINS PASS: iso_tile, 530 pins as release 1.0
   LEF PINS PASS: iso_top, 218 pins as release 1.0
   LIBERTY CHECK PASS
   SPARE CHECK PASS iso_tile (540 cells in 36 groups; reach 18.47 um; 1.04% of 5,288.0 um2)
   SPARE CHECK PASS iso_top  (225 cells in 15 groups; reach 18.77 um in the band; 2.80% of 867.0 um2)
   HAND-OFF CHECK PASS       (12 SDC files, each read with check_setup clean but for the accepted notes)

The views are of the same kinds as in release 1.1, with four lists more:
each level's spare
cells by group, instance, cell, place, orientation and status, and each
spare flop's nearest gated and free-running leaf clock nets. The spare
checks hold the lists to the routed DEFs, as the specification's Spare
cells section states. Both LEFs' pins equal release 1.0's.

The first try, at commit ced24b4, failed its constraint checks: the
router's timer lists the spare flops, whose clock pins are tied low, as
unclocked registers, which ``tools/timer_lines.txt`` did not accept. That
file now accepts the note and the spare flops' pins alone, so a register of
the logic without a clock still fails (seen on a copy of a log), and the
release run was started again at the new commit. The constraint files
themselves did not change: each of the twelve read back with 1592 (tile)
or 656 (top) commands, as at the first try.

Release 1.1 (commit d187548)
----------------------------

``make handoff THREADS=14`` ran in the fresh clone of commit d187548 right
after its release run of ``make signoff`` (run record "make signoff from a
clean checkout", release 1.1), in the same way as for release 1.0 below.
It took 2 minutes 46 seconds and ended with exit 0:

.. code-block:: text

   LEF CHECK PASS iso_tile   (530 LEF pins, 530 DEF pins, 602 shapes, outline 203.04 x 50.76 um)
   LEF CHECK PASS iso_top
   PIN MATCH PASS
   LEF PINS PASS: iso_tile, 530 pins as release 1.0
   LEF PINS PASS: iso_top, 218 pins as release 1.0
   LIBERTY CHECK PASS
   HAND-OFF CHECK PASS       (12 SDC files, each read with check_setup clean; the top's with 2 accepted notes)

Every view was checked as the table of release 1.0 below gives. The two
``LEF PINS`` lines hold both new LEFs to the tables written from the
release 1.0 LEFs (section "Pins against release 1.0"): every pin of the
tile and the block has the name, direction, use, layer and rectangles of
release 1.0, and the outlines are the same, so the release 1.0 LEFs' pins
stand for release 1.1.

Release 1.0 (commit 3e1164d)
----------------------------

``make handoff THREADS=14`` ran in the fresh clone of commit 3e1164d right
after its release run of ``make signoff`` (run record "make signoff from a
clean checkout"), so it reused that run's layouts and views. It wrote the
block's LEF, ran the sign-off command's parasitics and slack checks on both
levels, copied the views to ``build/handoff``, wrote the twelve constraint
files standalone and checked every view. It took 3 minutes 23 seconds and
ended with exit 0:

.. code-block:: text

   LEF CHECK PASS iso_tile   (530 LEF pins, 530 DEF pins, 602 shapes, outline 203.04 x 50.76 um)
   LEF CHECK PASS iso_top    (218 LEF pins, 218 DEF pins, 226 shapes, outline 210.816 x 882.9 um)
   PIN MATCH PASS            (the released tile LEF against the block's routed DEF)
   LIBERTY CHECK PASS        (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C; 29 pins and buses each)
   HAND-OFF CHECK PASS       (12 SDC files, each read with check_setup clean; the top's with 2 accepted notes)

.. list-table:: What was checked on each view (release 1.0)
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Checked
     - Not checked
   * - LEF
     - every pin's name, direction, use, layer and shapes against the
       routed DEF, and the outline against its die area, at both levels;
       the tile's pins against every abutting pair in the block
     - obstructions, and the GDS against the LEF
   * - Liberty
     - process, voltage and temperature of each corner against the kit's
       libraries of that corner; units alike in all three; every pin and
       bus against the tile netlist
     - the timing arcs one by one (judged through the block against flat
       timing at SS and FF, ``make flat-timing``)
   * - SDC
     - only SDC commands and object queries, no path or command of the
       machine's sign-off set-up; read by the router's timer on the
       released netlist with the kit's Liberty of the corner (at the top
       also the tile's LEF and model) with no unmatched object, the clock
       read back at 1000 ps (func) or 10000 ps (shift), and no unconstrained
       endpoint by ``check_setup``
     - other timers
   * - netlist, SPEF, GDS
     - the files that sign-off judged (same run); the GDS passed the
       sign-off command's DRC and LVS in the release run
     - the SPEF files by any other extractor

The two accepted notes at the top are the timer's warnings that tile pins
tied to a constant or driven together may switch as one inside the tile's
model (``tools/timer_lines.txt``), which concern the model, not the
constraints.

Earlier runs
------------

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

Checks of the views (run handoff_check_1)
-----------------------------------------

``make handoff`` now ends with ``make handoff-check``, which holds every
released LEF, Liberty model and SDC to the layout or netlist it stands for
and fails the target on a miss. Run handoff_check_1 ran it on the last
full pass, without a new layout. The tile's LEF and Liberty were those
that run top_signoff_4 read, the netlists, parasitics and applied
constraints those of runs tile_signoff_4 and top_signoff_4, and the routed
DEFs were the block's final DEF of top_final_3 and the DEF that
tile_signoff_4 exported from the tile's final DEF (the flow's own copy had
been cleared by a later placement). The block had no LEF in that build, so
it was written from the routed block of top_final_3 with the router's
abstract writer, as ``make top-abstract`` does. The command was::

    make handoff-sdc handoff-check HANDOFF_DIR=build/handoff_last \
      CHECK_TILE_DEF=... CHECK_TOP_DEF=...

Every check passed. The release will be checked again by ``make handoff``
itself, and its figures replace these.

Constraints in ns without units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraint files that ``make handoff`` copied were not standalone. The
sign-off command writes the constraints it applied in ns and fF, and the
file states no unit. Read with the kit's Liberty, whose time unit is 1 ps,
the tile's functional file gave a 1 ps clock:

.. code-block:: text

   period 1.000000
   worst slack max -936.36

They held no command, procedure or path of the sign-off installation, and
every port delay already named its reference register. ``make
handoff-sdc`` now reads each applied file in ns and fF in the router's
timer on the released netlist, and writes it again in ps and fF, headed by
``set sdc_version 2.1`` and ``set_units -time ps -capacitance fF``. A file
that loses a command on the way, or whose writing logs a line that is not
expected, fails the target. On the tile's SS and FF parasitics, in a plain
timer session with the kit's Liberty:

============================== =================== ===================
Tile, functional mode          Applied file (ns)   Hand-off file (ps)
============================== =================== ===================
Clock period as read           1 ps                1000 ps
Worst setup slack, SS          -936.36 ps          +27.91 ps
Worst hold slack, FF           +14.36 ps           +6.37 ps
============================== =================== ===================

Sign-off gave +31.1 ps and +6.4 ps (tile_signoff_4). The 3.2 ps of setup
was not traced. The sign-off command reads its own copies of the kit's
sequential Liberty, which the plain session does not.

LEF
~~~

``scripts/check_lef.py`` compares every pin of the released LEF with the
level's routed DEF: name, direction, use, and every shape with its layer,
in DEF units after the pin's placement and orientation. A pin of the DEF
that the LEF lacks fails, as does an outline other than the die area. The
pin match (``scripts/pin_match.py``) then runs on the released tile LEF
against the block's DEF.

========= ========== =========== ======== ====================== =======
Level     LEF pins   DEF pins    Shapes   Outline (um)           Verdict
========= ========== =========== ======== ====================== =======
iso_tile  530        530         602      203.04 x 50.76         pass
iso_top   218        218         226      210.816 x 882.90       pass
========= ========== =========== ======== ====================== =======

The pin match passed on all 261 pin pairs and the 15 hops. The obstructions
of the LEF, its antenna figures and the GDS were not compared with the
layout.

Liberty
~~~~~~~

``scripts/check_liberty.py`` reads the header of every kit library of a
corner that the design uses (AO, INVBUF, OA, SIMPLE and SEQ at LVT, SLVT
and RVT), requires them to agree, and holds the tile's model of that
corner to them. The pins and buses of the model must equal the ports of
the released tile netlist in name, direction and bit range.

====== ========= ======== ============= ============================== =======
Corner Process   Voltage  Temperature   Pins against netlist ports     Verdict
====== ========= ======== ============= ============================== =======
SS     1.0       0.63 V   100 C         29 of 29 (10 pins, 19 buses)   pass
TT     1.0       0.70 V   25 C          29 of 29                       pass
FF     1.0       0.77 V   0 C           29 of 29                       pass
====== ========= ======== ============= ============================== =======

The units are the same in the three models: 1 ps, 1 fF, 1 V, 1 mA,
1 kohm and 1 pW, with time and capacitance as in the kit. The models carry
no ``operating_conditions`` group, so the corner is judged from
``nom_process``, ``nom_voltage``, ``nom_temperature`` and the VDD
``voltage_map``. The timing arcs are not judged here; flat timing compares
them with the routed tile.

SDC
~~~

``scripts/check_sdc.py`` parses each file as Tcl and allows only SDC
commands, object queries inside brackets, ``set sdc_version`` and a
``set_units`` line that states time and capacitance. A variable, a path
under ``/opt`` (comments included) or any other file path fails. Each file
is then read by the router's timer (``scripts/sdc_timer.tcl``) on the
released netlist of its level, with the kit's Liberty of its corner and, at
the top, the tile's LEF and model of that corner. Every line of the log
must be the timer's own banner or file notes (``tools/timer_lines.txt``)
or a line of the script, so an object that is not found, a unit that
differs or any other warning fails. The clock period is read back and
must be 1000 ps (func) or 10000 ps (shift). The endpoints were judged by
``check_setup -verbose``, which runs every one of its checks (unclocked
registers, ports without delays, unconstrained endpoints, loops,
generated clocks, gating) and must report nothing.

All twelve files passed: 1,592 commands in each tile file and 656 in each
block file. At the top, ``check_setup`` always prints two notes on the
tile's model, which are accepted by number: 90 tile pins that may switch
as one, which a model cannot know, and 215 tile pins tied to a constant
(tile 0's south neighbour inputs among them). They concern the model, not the constraints, and flat
timing measures what they warn of. The files were read by this timer only.

Failing on bad input
~~~~~~~~~~~~~~~~~~~~

A copy of the checked views was broken in seven places and
``make handoff-check`` run on it again, and a copy of the applied
constraints with one break was given to ``make handoff-sdc``. Both failed,
with each break found by the check meant for it:

========================================== ========================================
Break                                      Found by
========================================== ========================================
tile LEF: ``up_out_obj0[5]`` moved one     LEF check (shape unlike the DEF's); pin
track (0.144 um)                           match (the pin pair and all 15 hops)
block LEF: ``link1_valid`` removed         LEF check (in the DEF, not in the LEF)
SS model: ``scan_en`` renamed              Liberty check (port without pin, pin
``scan_enable``                            without port); the top's SDC checks at
                                           SS (LEF and Liberty pins differ)
TT model: 0.63 V in ``nom_voltage`` and    Liberty check (the kit's TT gives 0.7)
VDD
tile func SS SDC: port ``dn_in_datum[0]``  SDC check (object not found, input
                                           without delay, unconstrained endpoint)
block shift FF SDC: a ``source`` line of   SDC check (path under /opt, unknown
the sign-off's SDC procedures under /opt   command ``source``), although the timer
                                           read the file cleanly
tile shift TT SDC: the applied file in ns  SDC check (no ``set_units``, period
                                           10 ps)
applied tile func FF file: ``up_in_rst``   ``make handoff-sdc`` (object not found,
renamed ``up_in_reset``                    266 of 267 driving cells and 530 of 532
                                           input delays written)
========================================== ========================================

Not checked
~~~~~~~~~~~

- The GDS and SPEF files, and the block's netlist against its LEF.
- The LEF obstructions and antenna figures, and the Liberty timing arcs
  (flat timing covers the arcs).
- The SDC files in any timer but the router's.
- ``make handoff`` as a whole, which needs the flow's databases. The
  layout steps now run at ``LAYOUT_THREADS`` = 8 whatever ``THREADS`` is.

Pins against release 1.0
------------------------

Release 1.1 must drop into the chip in place of release 1.0, so both LEFs
must keep the outline and every pin of release 1.0 with the same name,
direction, use, layer and rectangles, supply pins included.
``scripts/lef_pins.py write`` wrote one table for each level from the
release 1.0 LEFs of commit 3e1164d, and ``scripts/lef_pins.py compare``
holds a LEF to its table with no tolerance. ``make handoff-check`` runs it
on the hand-off folder, and ``make lef-pins`` on ``CHECK_TILE_LEF`` and
``TOP_LEF`` without one. The tables hold the same pin and shape counts as
the LEF check of the release (above).

========= ====== ====== ================ =================================
Level     Pins   Shapes Outline (um)     Table
========= ====== ====== ================ =================================
iso_tile  530    602    203.04 x 50.76   ``handoff/iso_tile_pins_1.0.txt``
iso_top   218    226    210.816 x 882.9  ``handoff/iso_top_pins_1.0.txt``
========= ====== ====== ================ =================================

The tables were written, and the release 1.0 LEFs then compared with them,
with ``RELEASE10`` the build folder of the release run::

    python3 scripts/lef_pins.py write --release 1.0 --commit 3e1164d \
      $RELEASE10/flow_tile/views/iso_tile.lef handoff/iso_tile_pins_1.0.txt
    python3 scripts/lef_pins.py write --release 1.0 --commit 3e1164d \
      $RELEASE10/flow_top/results/asap7/iso_top/base/iso_top.lef handoff/iso_top_pins_1.0.txt
    make lef-pins CHECK_TILE_LEF=$RELEASE10/flow_tile/views/iso_tile.lef \
      TOP_LEF=$RELEASE10/flow_top/results/asap7/iso_top/base/iso_top.lef

.. code-block:: text

   LEF PINS PASS: iso_tile, 530 pins as release 1.0
   LEF PINS PASS: iso_top, 218 pins as release 1.0

For a bad input, a copy of the tile LEF had the rectangle of
``up_out_rst`` moved east by 0.036 um and ``scan_en`` renamed
``scan_enable``. The same ``make lef-pins`` with
``CHECK_TILE_LEF=/tmp/lef_pins/iso_tile_bad.lef`` failed with exit 2:

.. code-block:: text

   scan_en: pin of release 1.0 is missing
   scan_enable: pin is not in release 1.0
   up_out_rst: shapes M5 119.172 50.46 119.196 50.76, release 1.0 M5 119.136 50.46 119.16 50.76
   LEF PINS FAIL: iso_tile, 3 differences from release 1.0
   LEF PINS PASS: iso_top, 218 pins as release 1.0

A plain ``make lef-pins`` in the current build passed on the tile and
failed on the top, whose LEF has not been written there. ``make
handoff-check`` was not run, since there is no hand-off folder of release
1.1 yet. Obstructions, antenna figures and the GDS are not compared.
