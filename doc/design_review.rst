Tocantins-ISO design review
===========================

The plan of Tocantins-ISO was checked against the requirements before design
work, by working concrete cases through it and keeping only the faults that a
case could show. Cases R1 to R7 were found in the architecture plan, and cases
S1 to S6 in the revised plan that the specification now states. The fixes
below are those that the interface note and the specification carry. Cases T1
to T7 were found when the scan chains were changed to turn inside tile 15
(specification, Scan), by a review of the changed plan against the
requirements that worked the shift, equivalence, hold, pin match and reset
cases through it. Cases P1 to P4 come from a review of the clock gate enables
of release 1.1 (specification, Clock gating), held apart from their design. It
worked the enables through an event with no tracks, 36 tracks with the full
replay, events back to back, a configuration packet and a readback between
events, reset in mid-event, and a scan shift with the return to functional
mode, and found no case in which an enable drops a load that the function
needs. Cases E1 to E5 come from a reading of the release 1.3 plan, the drop
flag as a metal-only ECO (specification, RTL freeze), and the plan was
corrected for each before the work. Cases F1 and F2 are failing cases of the
release 1.3 RTL, whose fixes release 1.4 carries (specification, RTL freeze).
``make lockstep`` runs the RTL beside release 1.3 on every case of the
testbench but those of F1 and F2, and compares every output of the block in
every cycle after reset. At release 1.1 it ran release 1.1 beside release 1.0
in the same way.

Each row names the run that covers it. The testbench runs are selected by name
(``+test=NAME``, with several names in one run separated by commas), and
``make test`` runs every one of them in its bench check. The timing rows are
covered by the sign-off runs of both levels and by the project's clock report,
whose results the run records give.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - Event n fills both links (last word at t = 136 with 8 cycles of link
       skew) and event n+1 holds one word (last word at t = 151). Timed from
       a variable last word, the two schedules start 15 cycles apart, both
       claim the window chain, and 49 output words collide.
     - high
     - Every event is a fixed frame of a header and exactly 128 object slots
       on each link, with null objects in unused slots. The receivers align
       the links, so the last input word is always 128 cycles after the
       later header, and the output header leaves 60 + 4D cycles later (108
       at D = 12). A frame of any other length cancels the event and is
       counted.
     - ``r1_frame_mix``, ``r1_bad_frames``, and the latency spread of
       ``workload``
   * - R2
     - With N = 8 tracks and D = 16, a candidate at phi 0 whose window holds
       positions 3 and 4 meets them again in the replay at 11 and 12, and its
       sum doubles from 48 to 96. A list padded to 36 slots instead loses the
       wrapped tracks of a candidate at phi 500 with no flag.
     - high
     - The replay follows the last real track and repeats the first
       min(N, 2D) tracks. Every stream word carries its list index, every
       entry adds only inside its own range of positions, and a replay word
       that repeats a track already met is not added.
     - ``r2_replay``
   * - R3
     - Candidates at phi 100 and 104 need the same injection cycle. Moved
       later, the second misses a track at phi 60 inside its cone
       (44\ :sup:`2` = 1936 <= 2391), and nothing is flagged. Four candidates
       at one phi with W = D lose 1, 2 and 3 tracks.
     - high
     - The injector looks 8 positions ahead of stage 0 and never moves an
       entry later. With the injection rule of S1, every window of up to 2D
       tracks is summed exactly, and a longer one is truncated and flagged.
     - ``r3_collisions``
   * - R4
     - A read to tile 5 and one to tile 4 two cycles later reach the top in
       the same cycle. A read to all tiles lets tiles 0 to 6 wait out the
       result frame and take the same first free slot, and six words are
       lost.
     - high
     - A read to all tiles is dropped and counted in BAD_PACKETS. Every reply
       goes only into a chain slot that is empty and outside every output
       frame, and the slots move together, so replies meet neither results
       nor each other. A tile holds two replies, and a third read is dropped
       and counted in READ_DROPS.
     - ``r4_readback``
   * - R5
     - A one-cycle low on ``rst_n`` resets tile k one cycle after tile k-1.
       A result word moving south passes tile 8 in its reset cycle, reaches
       the formatter after the formatter has left reset, and appears on
       ``out_data``.
     - medium
     - The top holds reset for 18 cycles however short the pulse. Tile 15
       enters reset 15 cycles after tile 0, so the whole column is in reset
       together for at least one cycle and no southbound word survives. The
       first link word accepted is sampled 19 edges after the last low
       sample of ``rst_n``.
     - ``r5_reset_short``, ``r5_reset_long``
   * - R6
     - As reported, output registers clocked 450 to 490 ps after the block's
       clock pin, plus about 140 ps of clock-to-output and buffer, reach the
       port near 600 ps, against 1000 - 550 - 30 = 420 ps.
     - none
     - No change. The correlator balances every block's registers to one
       arrival, so the port budgets count from the mean clock arrival at the
       registers, and a register at the mean has its full 420 ps. The
       specification states this reference.
     - sign-off timing of the top at SS and FF in the functional mode, with
       the port delays at the mean arrival
   * - R7
     - A tile tree with flops at 145 to 200 ps meets a 60 ps skew target but
       breaks the required window of 150 to 190 ps.
     - medium
     - The tile tree is built to 170 ps with at most 30 ps of skew (flops at
       155 to 185 ps), and the window is checked on every flop.
     - ``make clock-report`` on the routed block at SS and FF. The tile's
       tree of SLVT inverters behind ICGx5 gates lands at 158.9 to 178.5 ps
       from the tile pin at SS, with at most 18.8 ps of skew in a tile
       (top_signoff_5, run record "Tile clock tree")
   * - S1
     - An entry that a collision moves three positions earlier also ends
       three positions earlier, and the second entry starts where the first
       one's reach ends. A window of exactly 2D tracks then loses its last
       three tracks, and since W is not above 2D, nothing is flagged.
     - high
     - Each candidate slot owns every fourth injection cycle and D is a
       multiple of 4, so entries never collide at stage 0. The first entry
       starts at most three positions early, and a third entry is injected
       whenever it does, so positions s to s + 2D - 1 are always met.
     - ``r3_collisions``
   * - S2
     - A reset comes in the middle of a frame, and the link goes on sending
       the frame's remaining slots. An object word with kind 3 among them is
       then taken for a packet header, and the word after it is written into
       a configuration register.
     - high
     - Packet headers carry kind 3 and must follow a cycle with ``valid``
       low. After reset both receivers are in the synchronizing state, and
       so is a receiver whose frame a cancel cuts. That state ignores every
       valid word until a header or an idle cycle.
     - ``link_sync``
   * - S3
     - A read to all tiles makes sixteen tiles answer, while the decoder has
       reserved a single output cycle for the reply. Sixteen replies meet in
       that cycle.
     - high
     - Reads to all tiles are dropped and counted. Replies need no
       reservation, because each goes only into an empty chain slot outside
       every output frame (see R4).
     - ``r4_readback``
   * - S4
     - One link's frame is cut short while the other link's frame is
       complete. The tiles have already taken the complete link's objects
       and part of the other's, so the event would give results from part of
       its tracks.
     - high
     - The whole event is cancelled. An abort goes up the lane, every tile
       clears its capture staging, no output frame is sent, and CANCELLED
       counts the event.
     - ``r1_bad_frames``
   * - S5
     - Two tracks with equal phi, one from the tile's own strip and one from
       a neighbour, fall on either side of the 2D cut of a window. The
       sorter, the merge and the model can order them differently, so the
       sum can differ from the model's.
     - medium
     - One complete order (phi, then eta, then pT, then type for candidates)
       is used by the sorters, the merge and the model, so only identical
       objects compare equal.
     - ``ties``
   * - S6
     - Packets arrive on both links in the same cycle, for example two
       writes to one register, and no rule says which is applied first. A
       command could also reach a tile after the start of the event it was
       meant for.
     - medium
     - Link 0's command is applied first and link 1's second. Every command
       reaches its tiles ahead of the next start of event, and a write that
       shares a lane word with a start goes in first.
     - ``config``
   * - T1
     - Tile 3's ``tile_id`` is tied to 15 by mistake. Its selects turn the
       chains too, so every block chain shortens to about 3,500 flops. The
       tracer found eight paths and gave the shorter lengths to the shift
       bench, which would then pass.
     - medium
     - The tracer requires the eight block chains to hold every scan flop
       of the block, and fails otherwise. With tile 3 tied to 15
       it reports 28,013 and fails; with tile 15 tied to 14 it finds no path
       on any chain.
     - ``make scan-sim`` (run record "Scan chains turned in tile 15")
   * - T2
     - Timing repair swaps the two inputs of a select pair, as it swapped
       the inputs of two scan output gates of the top. A tracer that follows
       pins by name then loses the chain.
     - low
     - The block tracer takes a select's data input as the partner of the
       constant one, and the output gates on either input. The final trace
       of the tile layout and the floorplan check stop with an error on an
       unknown structure, so a swap cannot pass unseen.
     - ``make scan-sim``, ``make check-floorplan``
   * - T3
     - The requirements ask for every tile-to-tile hop to run flop to flop
       with no logic between, and ``scan_dn_in`` now reaches its first flop
       through the AO22 in every tile.
     - medium
     - Kept, with the reason in the specification (Tile ports). The select
       is on the shift path only: in functional operation the flop takes D,
       and in shift the path has the 10 ns period. The alternative, a top
       register on tile 15's clock leaf between its north pins, would add
       an RTL register, a scan segment and a clock branch at the far end of
       the column.
     - tile sign-off slack in both modes (tile_signoff_6)
   * - T4
     - Inside tile 15 the turn path runs from the last flop of a north chain
       through the select to the first flop of the south chain beside it, a
       short path that can miss hold at FF, and ``tile_id`` reaches the same
       pins through the decode.
     - medium
     - The tile is built with ``tile_id`` free, so both paths are timed and
       repaired in every tile. At FF the turn paths hold by 20.4 ps or more,
       the ``scan_dn_in`` paths by 13.8 ps and the ``tile_id`` paths by
       5.1 ps, in both modes; at SS in the functional mode ``tile_id`` to
       the chain heads has 97.3 ps of setup slack.
     - tile_signoff_6 (its netlist, parasitics and applied constraints,
       timed through each select)
   * - T5
     - The select cells move a few cells in placement, and the tree builder
       answers with two more trunk stages: the tile pin to flop reads 179.9
       to 195.8 ps at SS, with 1,087 flops over the 190 ps window.
     - high
     - The tree is built with a skew limit of 40 ps instead of 25, which
       leaves the builder room beside its routing reserve. The tree has 8
       levels again and reads 162.0 to 180.5 ps routed.
     - ``make clock-report`` (run record "Tile clock tree")
   * - T6
     - Some stuck-at faults of the selects cannot be seen by a chain test:
       a stuck-at-0 ``scan_turn`` or stuck-at-1 ``scan_pass`` in tiles 0 to
       14, the B1 inputs there, and tile 15's ``scan_dn_in`` and
       ``scan_up_out`` buffers.
     - low
     - None. A fault there leaves the functional logic and every chain
       intact. The project measures no fault coverage.
     - none
   * - T7
     - The four-state check after reset simulates the tiles' RTL by default,
       which has no selects, so an unknown that they could carry to
       ``scan_out`` would not show.
     - low
     - ``make xcheck`` also runs on the routed netlists of both levels.
     - ``make xcheck`` (``xcheck-routed``)
   * - P1
     - ``dn_out_data`` now holds its last word while ``dn_out_valid`` is low,
       and in a four-state simulation it is unknown from reset until the
       first word passes. A reader that samples it without the valid would
       see a stale or unknown word.
     - low
     - None in the RTL. The south tile's input flop and the formatter read
       the word only behind the valid, and the formatter drives ``out_data``
       to zero in every other cycle. The specification (Clock gating) states
       it.
     - every testbench case (``out_data`` bit for bit), ``make xcheck``,
       ``make lockstep``
   * - P2
     - A scan shift loads every flop, gated ones included, so on the return
       to functional mode a valid flop can be set beside a word that no
       event wrote, and the stage would pass it on as an entry.
     - low
     - The interface note (Scan) requires a reset after the return to
       functional mode. Release 1.0 needed the same, since its data and
       valid flops were loaded by the shift as well.
     - none beyond the rule. ``make scan-sim`` shifts every chain, gated
       flops included, and the testbench starts every case from reset.
   * - P3
     - A mutant that opens a gate in more cycles than needed changes power
       and no output, so the sign-off mutants check may keep it as a
       survivor.
     - low
     - None in the design. Such a survivor is argued in the mutants record.
     - sign-off mutants check, run record "Mutants"
   * - P4
     - The merge's step enable (``merge_start``, replay start or a step)
       passes a few AND-OR levels before it reaches the clock gate, whose
       enable must settle earlier than a flop's data.
     - low
     - None. The gate's enable is timed as a clock gating check.
     - sign-off slack check of the tile (setup at SS), ``make worst-paths``
       (group ``gate_enable``: +158.5 ps at SS to the merge's step gates,
       run record "The project's own checks", release 1.1)
   * - E1
     - A flag defined by the drop counters stops at their saturation
       (65,535 drops, about a second at 1% of events), so a tile that has
       dropped that often would never flag again.
     - medium
     - The flag is defined by capture alone (``drop_seen`` is set by the
       capture's own drop signals). The counters are not read.
     - model test ``test_flag_after_track_drops_saturate`` and bench case
       ``drop_saturation`` (tile 7 drops 243 tracks an event, TRACK_DROPS
       reads 0xFFFF after event 270, and the next event is flagged), in
       run ``+test=strips,drops,drop_saturation`` of the patched copy:
       pass (sign-off run tile_eco_signoff_1)
   * - E2
     - An XOR of the masks cannot require M1 unchanged, because every pin
       that the patch joins or leaves gains or loses a via landing on M1.
     - low
     - ``make mask-changes`` requires an empty XOR below M1 and allows an
       M1 difference only where it touches a V1 added or removed on an M1
       pin that the patch names. Such an M1 change would be listed.
     - ``make mask-changes`` on release 1.3: no layer below V1 differs,
       M1 included, since every new V1 lands inside its pin's own M1
       shape; V1 to M5 are listed. It failed on a tile GDS with one cell
       moved (22 faults, from the wells to M1).
   * - E3
     - Power figures read as baselines let a 2% rise pass, and folded cases
       could change the workload's activity.
     - low
     - The ECO configurations hold ``power_mw`` as goals at release 1.2's
       figures plus 1% (4.66 mW tile, 78.7 mW block), and the patched
       bench keeps ``workload.stim`` byte for byte.
     - goals check of both ECO sign-off runs: 4.619 mW tile (run
       tile_eco_signoff_1) and 78.03 mW block (run top_eco_signoff_1), pass
   * - E4
     - The mutants check draws too few mutants to land in a few new gates,
       so none of the flag's faults would be tried.
     - medium
     - Six faults of the flag are planted as ``[[fault]]`` entries of
       both ECO configurations: stuck at 0, stuck at 1, no clear at the
       start, loaded at the start, missing from the slots without a
       candidate, one event late.
     - faults check of both ECO sign-off runs (tile_eco_signoff_1,
       top_eco_signoff_1): 6 of 6 caught in each, every fault by run
       ``+test=strips,drops,drop_saturation``
   * - E5
     - Editing ``rtl/`` and the tests in place would leave no build of the
       database that the patch names.
     - high
     - For release 1.3, ``rtl/``, ``model/``, ``tb/``, ``tests/`` and the
       flow stay at release 1.2. The change is in ``eco/`` as patches that
       make applies to a copy under ``build/``, and the netlist patch for
       the routed tile. ``make signoff`` at commit e6e1f4f rebuilds release
       1.2 and checks it against the committed fingerprint before the ECO.
     - ``make eco-fingerprint`` passes on the rebuilt layouts and failed
       on a tile DEF with one cell moved; ``make signoff RELEASE=1`` from a
       clean clone (run record "make signoff from a clean checkout", release 1.3)
   * - F1
     - At window depth 20, with events 150 to 152 cycles apart, the last
       result words of tiles 13 to 15 carry the next event's drop flag,
       because they enter the result chain after that event's close.
     - medium
     - The decision bank holds the flag (``held_dropped``) with every other
       field of the result word, and bit 16 of every result word comes from
       the bank.
     - case ``drop_flag_depth20``, run at D = 20 by ``make depth20``, which
       fails on release 1.3's RTL (``make repairs-before``)
   * - F2
     - The other link's frame error or header timeout cancels the event in
       the cycle of a good configuration packet's header, or in the cycle
       before it. The packet is lost, and no counter shows it.
     - high
     - A cancel moves only a receiver that is inside a frame to the
       synchronizing state. A receiver between frames keeps its state, and
       its packet is applied.
     - case ``cancel_packet`` in the testbench's run list, which fails on
       release 1.3's RTL (``make repairs-before``)
