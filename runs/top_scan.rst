Scan at the top
===============

The top's 1,349 flops are scan flops from the floorplan on and are stitched
once global placement has placed them. The scan_en port reaches the tiles
through a root buffer at the foot of the clock strip and one buffer for
each group of four tiles; its nets are kept out of repair, whose buffers
would have been legalized out of the strip.

Where the top's flops sit in the chains
---------------------------------------

The first layout put a share of the top's flops at the head of each block
chain, from scan_in[i] to tile 0's scan_up_in[i], and one more flop between
tile 0's scan_dn_out[i] and scan_out[i]. The equivalence check of a partial
sign-off run failed on it::

    FAIL  equiv        5 of 6 items passed, 17 s
            fail macros: 8 of 4272 macro inputs differ from the synthesised
            netlist: g_tile[0].u_tile/scan_up_in[0], ...

The check compares every input of the tiles with the synthesized netlist at
scan_en = 0, where scan_in[i] drives tile 0's scan_up_in[i] directly.
[[inserted]] can exempt only ports, and only outputs escape the comparison.
So the chains now leave tile 0's scan inputs on the ports' nets and take the
top's flops behind the tiles: block chain i runs from scan_in[i] up and down
the column and then from tile 0's scan_dn_out[i] through 168 or 169 of the
top's flops to the buffer of scan_out[i]. The shares are cut by x in the
order of the scan_out ports, and each is walked from tile 0's pin to the
nearest next flop.

============================  =====================  =====================
Layout                        flops ahead of tiles   flops behind tiles
============================  =====================  =====================
Equivalence (partial run)     fail, 8 macro inputs   pass, 6 of 6 items
Setup, sign-off (SS)          +297 ps                +234 ps
Hold, sign-off (FF)           +9.0 ps                +7.4 ps
Hold buffers                  669                    621
============================  =====================  =====================

A trace of the final database found each chain from scan_in[i] to tile 0's
scan_up_in[i] with no flop between, and from tile 0's scan_dn_out[i] through
168 or 169 SDFH flops to scan_out[i], 1,349 flops in all. The flops' QN
outputs feed the next scan input, so each share inverts the data an odd or
even number of times by its length; the shift simulation must read the
order and inversion from the layout.

This order differs from the specification's Scan section, which puts the
top's registers at the head of each chain. No shift simulation of the block
chains was run here.

Scan outputs in functional mode
-------------------------------

On the second pass (tile pitch 54.00 um) the stitching walked the top's
flops in a new order, and the four-state simulation of the routed block
(``make xcheck-netlist`` with the routed netlists of both levels, case
r5_reset_short) failed:

.. code-block:: text

   scan_out[1]: unknown in 6 of 2314 cycles, first at cycle 2
   scan_out[5]: unknown in 47 of 2314 cycles, first at cycle 2
   scan_out[7]: unknown in 6 of 2314 cycles, first at cycle 2
   XCHECK FAIL: 3 outputs unknown after reset in r5_reset_short

The last flop of those chains is a data register without a reset value,
and scan_out showed it. The first pass had passed only because its chains
happened to end on registers that reset. Each chain now ends on an AND2x2
with scan_en ahead of the output buffer (``flow/iso_top/scan.tcl``), so
scan_out is low in functional mode, and the chain tracer of
``make scan-sim`` passes those gates by name. On the routed block of run
top_final_3 every output is known from cycle 2 in the same simulation, the
eight chains still shift 128 bits through 13,496 to 13,513 flops, and the
sign-off command's equivalence and structure checks pass (the scan outputs
stay under [[inserted]], compared only at scan_en = 0).
