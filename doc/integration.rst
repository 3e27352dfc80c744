Tocantins-ISO integration notes
===============================

Tocantins-ISO is one of the six isolation blocks of the correlator. It takes
one event every 150 cycles from two 64-bit links and returns, 108 cycles after
the event's last input word (at a window depth of 12), one frame of 65 words
on a single 64-bit output stream. Inside, sixteen hardened tiles stand in one
column above a small top level. These notes give what the chip team needs to
place, clock, power and time the block. The behaviour at the ports is
specified in *Tocantins-ISO interface*, and the structure, floorplan and
clocking in *Tocantins-ISO specification*.

The sizes and delays below are measured on the routed block, each with the
run or check that gave it; the run records in the repository hold the
details.

Outline
-------

The block is 210.816 um wide and 882.90 um tall (routed, run top_final_2), with the tile column
above a band of top-level logic and a clock strip along the west side. Every
port sits on the south edge, and ``clk`` enters at the south-west corner. The
exact pin positions and layers come with the block's LEF.

The block uses M1 to M7 for signals and M8 and M9 for its supply grid, so no
chip wiring can cross it. The chip's supply joins the block's M9 straps.

Ports
-----

The budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin, because the correlator balances every block's registers
to one arrival. Inside the block this leaves 570 ps from an input port to a
register and 420 ps from a register to an output port. Every input is assumed
driven by a BUFx4 (LVT) and every output loaded with 5 fF. Outputs leave from
a flop through one buffer.

.. list-table:: Block ports
   :header-rows: 1
   :widths: 24 8 8 18 42

   * - Port
     - Dir
     - Width
     - Budget outside (ps)
     - Use
   * - ``clk``
     - in
     - 1
     - \-
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - 400
     - synchronous reset, active low
   * - ``link0_data``, ``link1_data``
     - in
     - 64
     - 400
     - link words
   * - ``link0_valid``, ``link1_valid``
     - in
     - 1
     - 400
     - link word valid
   * - ``link0_soe``, ``link1_soe``
     - in
     - 1
     - 400
     - frame header (start of event)
   * - ``out_data``
     - out
     - 64
     - 550
     - event headers, results and replies
   * - ``out_valid``
     - out
     - 1
     - 550
     - output word valid
   * - ``scan_en``
     - in
     - 1
     - 400
     - low in functional mode
   * - ``scan_in``
     - in
     - 8
     - 400
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 550
     - scan chain outputs, low while ``scan_en`` is low

In scan shift every port has 4.0 ns of input and output delay, 40% of the
10 ns period. On the hold side the constraints take every minimum delay as 0
from the mean arrival.

Clock
-----

The block has a single clock domain. The clock enters at the south-west
corner and reaches every flop through a balanced tree in the clock strip and
a tree inside each tile.

.. list-table:: Clock figures at SS
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - Measured (``make clock-report``)
   * - insertion, ``clk`` pin to every flop
     - 595 ps
     - 470.7 to 491.6 ps
   * - tile ``clk`` pin to every flop of the tile
     - 150 to 190 ps
     - 161.8 to 180.0 ps
   * - mean arrival at the block's registers
     - \-
     - 479.1 ps; the top's registers 0.4 ps before it (7.1 ps at FF)
   * - skew within a tile
     - 80 ps
     - 17.4 ps
   * - skew across the block
     - 100 ps
     - 21.0 ps

The correlator top balances its six blocks and their link receivers to
595 ps. Since the port budgets count from the mean arrival, each hand-off
constraint file takes its port delays from a register at the mean arrival
of its corner (``-reference_pin``), so that the files can be read without
our sign-off set-up. The block's mean arrival is 479.1 ps at SS and
334.3 ps at FF in the flat block (``make clock-report``).

Supply
------

VDD and VSS are taken from the block's M9 straps, which cover the whole block.
The static IR drop is limited to 3% per rail from those straps down to the
cells, shared as 2% in the top's grid and 1% inside each tile. Any drop in the
chip's grid above the M9 straps is outside this budget. The sign-off runs
(tile_signoff_4, top_signoff_4) measured 0.41% (VDD) and 0.32% (VSS) in the
tile and 1.47% and 1.30% in the top on the workload at TT, where the block
draws 120 mW.

Reset
-----

``rst_n`` is synchronous and active low. A single low sample resets the
whole block, which then stays in reset for at least 18 cycles. Counting from
the last edge at which ``rst_n`` is sampled low, the first link word accepted
is the one sampled 19 edges later. ``out_valid`` goes low from the first edge
after ``rst_n`` is first sampled low, and stays low until the first frame or
reply after reset. A frame cut by the reset is ignored, and the links resume
at the next frame header. The Reset section of the interface note gives the
exact edges.

Configuration
-------------

After reset the block works without any configuration. The strip bounds come
from each tile's place in the column, the outer radius squared is 2391 and
every ratio is 64.

The configuration is changed by packets on either link, between frames. A
packet is a header word with kind 3 in bits 63:62, sent after a cycle with
``valid`` low, followed by one data word. It writes or reads one register of
one tile or of the top, or writes one register of every tile. A write takes
effect at the start of the next event, so an event in flight keeps its
values. A read gives one reply word (kind 2) on ``out_data``, outside every
output frame, and the sorter downstream must accept such words between frames.
Reads to all tiles are dropped. The Configuration packets and Registers
sections of the interface note give the formats and every register.

Scan
----

With ``scan_en`` high the block's flops form eight chains from ``scan_in[i]``
to ``scan_out[i]``, of 13,496 to 13,513 flops, which shift at up to 100 MHz.
One load takes about 135 us. A chain inverts or not by its length, as the
layout flow records it. ``scan_en`` must be low in functional
mode.

Views
-----

The views below are handed over. The tiles are timed by their Liberty models
in the top's netlist, and no timing model of the whole block is planned. The
chip therefore times the block from its netlist and SPEF with the tile's
Liberty models, which must agree with flat timing within 10 ps on every
tile-boundary path at SS and FF.

.. list-table:: Hand-off views (``make handoff``)
   :header-rows: 1
   :widths: 16 30 30 24

   * - View
     - Tile
     - Block
     - Status
   * - GDS
     - ``iso_tile.gds``
     - ``iso_top.gds``, tiles merged
     - built
   * - LEF
     - ``iso_tile.lef``, abstract
     - ``iso_top.lef``, abstract
     - built
   * - Liberty
     - SS, TT and FF, one corner a session, from the sign-off extraction
     - \-
     - built
   * - netlist
     - routed, with scan
     - routed, with scan, tiles as instances
     - built
   * - SPEF
     - one set of rules, written for SS, TT and FF
     - the same
     - built
   * - SDC
     - ``func`` and ``shift``, each at SS, TT and FF, in ps and fF
     - the same
     - built

``make handoff`` builds all of them from a clean checkout of the repository
and the installed tools, in about 9 minutes on 8 threads, under
``build/handoff`` (run record "Hand-off views from a clean checkout"). The
constraints are those that the sign-off command applied, with each port
delay's reference pin resolved to a register at the mean arrival, so they
can be read without our sign-off set-up.

The constraint files stand alone. Each states its units
(``set_units -time ps -capacitance fF``, those of the kit's Liberty) and
holds only SDC commands and object queries, with no variable, sourced file
or procedure of our set-up. ``make handoff`` checks this on every file and
reads each in the router's timer on the released netlist with the kit's
Liberty of its corner (at the top also the tile's LEF and model), where it
must match every object, give back the 1000 ps (func) or 10000 ps (shift)
period and leave no endpoint unconstrained. All twelve passed on the last
pass (run handoff_check_1, run record "Hand-off views from a clean
checkout").

Both levels give SIGNOFF PASS. The block is not signed off as a whole,
because the tile's models read up to 37.9 ps less slack than flat timing on
the scan loop at the north end (tile 15's up chains turning into its own
down chains), against the 10 ps allowed; on every other tile-boundary pin
they agree within 8.4 ps. The models are pessimistic there, so timing the
block on them stays safe; the run records give the details.
