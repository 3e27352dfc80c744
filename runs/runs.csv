run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_d12,tile,synthesis,1,0,,,,4237,29122 cells at WINDOW_DEPTH 12 (31085 at 16; 33120 at 20); estimate of the synthesis tool with layout wires
synth_top,top,synthesis,,,,,,595,3708 cells with tiles as black boxes
place_178x55,tile,detailed placement,27,0,-29.6,,,4930,first floorplan 177.984 x 54.54 um (3.3 to 1); ideal clocks
place_197x49,tile,detailed placement,66,0,-29.6,,,4926,floorplan 197.424 x 49.14 um (4.0 to 1); 52.5% utilization; 32351 cells; SLVT 4.6%; ideal clocks
place_top,top,detailed placement,315,0,-0.7,,,,sixteen placed-tile abstracts; 11385 top cells before the clock tree
tile_place_scan,tile,detailed placement,56,0,-29.8,,,4929,sixteen scan chains stitched by location after global placement (7900 um of chain wire); ideal clocks
tile_cts_lvt,tile,clock tree,5,0,10.0,,,5416,tree builder in LVT behind the RTL's RVT clock gates: insertion 301 to 331 ps at SS (mean 315)
tile_cts_slvt,tile,clock tree,31,0,10.0,,,5244,clock gates split to 16 flops and the tree in SLVT: insertion 182 to 203 ps at SS (mean 192) before routing; 2722 hold buffers
tile_grt,tile,global route,20,0,10.0,685,,5310,685 gcell edges over the derated capacity (737 tracks) all horizontal; M4 at 76%
tile_grt_density65,tile,global route,,,,2425,,5263,unit bands at density 0.65: 2425 edges over (2670 tracks); rejected
tile_final,tile,final,31,0,8.6,,0,5310,extracted; insertion 173 to 196 ps at SS (mean 185.5; 800 flops over 190); 34828 cells; SLVT 3.1%; 56.6%; GDS and views
top_tree_placed_abstract,top,clock tree,,,,,,,tile pins at 1575 to 1590 ps (estimate): the placed tile's clk pin carries 1.17 pF
top_pitch_5130,top,global route,,,,,,,DRT-0073: west pins of 12 tiles between M4 tracks; tile pitch 51.84 um
top_repair_tile_nets,top,global route,-978,-1702,,0,,,repair put 3508 buffers on nets between tiles; those nets now left out of repair
top_route_interim,top,detailed route,252,0,9.1,0,0,,tile views from the tile's clock tree; tile pins 274 ps; M8/M9 strap spacing fixed
top_final_scan_head,top,final,276,0,9.4,0,0,800,routed tile views; top flops ahead of the tiles in the chains; tile pins 267 to 268 ps (spread 0.9); insertion 466 ps
tile_hold_delay_cells,tile,final,25,0,6.0,,0,5220,hold repair with delay cells: 1700 hold cells for 2722 and one point less utilization but hold 6.0 ps; rejected
tile_signoff_1,tile,signoff,40,0,8.3,,0,5281,func SS setup 40 ps and FF hold 8.3 ps; 25 checks pass; gatesim fails on the top formatter's assertions from a random start; record missing
top_final,top,final,238,0,9.2,0,0,796,top flops behind the tiles in the chains (equiv passes); tile pins 268 ps (spread 0.9); insertion 466 ps; 4888 top cells; SLVT 0.1%; GDS merged
tile_signoff_2,tile,signoff,40,0,8.3,,0,5281,recorded (runs/signoff.csv); SIGNOFF OPEN with gatesim pending; clock latency 189 ps and skew 22 ps; IR 0.49%; 56.6%
tile_signoff_3,tile,signoff,40,0,8.3,,0,5281,SIGNOFF PASS after the RTL assertions were armed only after reset; gatesim 24 of 24; 48 min on 6 threads
top_signoff_1,top,signoff,234,0,7.4,0,0,796,SIGNOFF FAIL: unread link bits not listed; tile report open and older than the RTL; no record row; 27 checks pass; 101 min
top_signoff_2,top,signoff,234,0,7.4,0,0,796,SIGNOFF PASS (recorded); latency 461.5 ps and skew 7.4 ps at SS; IR 1.29%; 0 DRC markers beyond the stock classes; 109 min on 4 threads
place_203x51,tile,detailed placement,,,,,,4946,floorplan 203.04 x 50.76 um (4.0 to 1) for 54% after routing; 49.6% utilization; ideal clocks
cts_icgx4_buf,tile,clock tree,,,,,,,tree of SLVT buffers behind ICGx4 gates on the new outline: insertion 185.6 to 212.1 ps at SS before repair
cts_icgx5_inv,tile,clock tree,,,,,,,ICGx5 gates and a tree of SLVT inverters: insertion 181.3 to 196.0 ps at SS before repair; kept
tile_final_2,tile,final,23.5,0,6.3,,0,5387,flow report; insertion 167.4 to 182.6 ps at SS (flow extraction); views from sign-off's extraction
top_final_2,top,final,,,,0,0,,tile pitch 54.00 um; SLVT chain and inverter tree for the top's registers; 3 delay buffers; top registers -0.4 ps (SS) and -7.1 ps (FF) from the block's mean
tile_signoff_4,tile,signoff,31.1,0,6.4,,0,5355,SIGNOFF PASS (recorded); 53.98% utilization; IR 0.41%; 7.24 mW; 28 min on 8 threads
top_signoff_3,top,signoff,,,,,,,whole run on top_final_2 stopped after 25 minutes (lvs and mutants had passed): the routed four-state simulation then showed scan_out unknown after reset
top_final_3,top,final,188.5,0,6.9,0,0,829,each block chain ends on an AND gate with scan_en; top registers -0.6 ps (SS) and -7.0 ps (FF) from the block's mean; partial sign-off of 12 checks passes
top_signoff_4,top,signoff,188.5,0,6.9,0,0,829,SIGNOFF PASS (recorded) on top_final_3; IR 1.47%; 120 mW; mutants 26/30 and 16/20; 54 min on 10 threads
make_signoff_clean,both,signoff,188.5,0,6.4,0,0,,make signoff in a clean clone of 05a7b0f: SIGNOFF PASS on both levels with recorded figures matched; every project check passes but flat-timing (north scan loop); exit 2; 111 min
handoff_check_1,both,hand-off check,,,,,,,make handoff-check on the views of tile_signoff_4 and top_signoff_4: LEF and Liberty pass; all 12 SDC pass once written in ps (the applied files in ns read a 1 ps clock)
synth_sizes,both,synthesis,,,,,,4237,make synth at a07d9fb on 3 threads: tile netlist identical to synth_d12 (29122 cells); top 3711 cells besides the 16 tiles (3692 in synth_top) with tile 15's scan_dn_in tied low
tile_final_3,tile,final,30.0,0,7.8,,0,5392,scan selects turn the chains in tile 15; tree skew limit 40 ps; insertion 162.0 to 180.5 ps at SS (flow extraction); 54.03% routed
tile_signoff_5,tile,signoff,40.3,0,8.0,,0,5360,SIGNOFF PASS (recorded) on tile_final_3; utilization 54.03% over the 54% target; superseded by tile_signoff_6
tile_final_4,tile,final,37.1,0,5.9,,0,5368,as tile_final_3 with a hold margin of 9 ps: 361 cells fewer; insertion 164.5 to 182.2 ps at SS (flow extraction)
tile_signoff_6,tile,signoff,47.3,0,6.8,,0,5336,SIGNOFF PASS (recorded); 53.79% utilization; IR 0.39%; 7.20 mW; mutants 29/30 and 17/20; 33 min on 8 threads
top_final_4,top,final,200.9,0,9.5,0,0,836,tile 15's scan_dn_in tied low and its scan_up_out open; built on tile_final_4; top registers +4.7 ps (SS) and +0.8 ps (FF) from the block's mean
top_signoff_5,top,signoff,200.9,0,9.5,0,0,836,SIGNOFF PASS (recorded) on top_final_4; IR 1.44%; 119.1 mW; mutants 26/30 and 17/20; 38 min on 14 threads
own_checks_final,both,project checks,,,,,,,pin-match vt-mix clock-report flat-timing scan-sim xcheck worst-paths on tile_signoff_6 and top_signoff_5: all pass; models within 4.8 ps of flat timing in both modes
ci_release,both,ci,,,,,,,.ci/run on a clean clone of 3e1164d with an empty HOME: exit 0 in 11 min 15 s (sharing the machine with the release run)
make_signoff_release,both,signoff,200.9,0,6.8,0,0,,make signoff RELEASE=1 THREADS=14 in a clean clone of 3e1164d: SIGNOFF PASS at both levels with the release bars and recorded figures matched; every project check passes; exit 0; 80 min 22 s
handoff_release,both,hand-off,,,,,,,"make handoff THREADS=14 after the release run: every view built; LEF, pin match, Liberty and 12 SDC checks pass; exit 0; 3 min 23 s"
tile_final_6,tile,final,26.7,0,6.0,,0,5326,release 1.1 RTL with gates split to 24 and leaf clusters of 48 within 80 um; insertion 171.9 to 188.6 ps at SS (flow extraction) but 176.1 to 194.3 ps in the block's clock report; superseded
tree_runs_11,tile,final,,,,,,,ten whole-flow tree runs from the placed tile of tile_final_6 on 4 threads measured on the sign-off extraction (runs/tile_clock_tree.rst release 1.1); var_D kept: gate runs of at most 40 um and leaf clusters of 32 within 50 um
tile_final_7,tile,final,22.3,0,7.6,,0,5345,release 1.1 layout: tree of var_D on 8 threads; insertion 161.1 to 185.2 ps at SS (flow extraction); 158 to 184 ps from the tile pin in the block
power_release10,tile,power,,,,,,,release 1.0 rebuilt from commit 3e1164d in a checkout of its own; sign-off power check alone: 7.196 mW with tables equal to tile_signoff_6; insertion 164.5 to 182.2 ps at SS as tile_final_4
power_window_chain,tile,power,,,,,,,window stages and look-ahead gated on the release 1.0 tree settings; sign-off power check alone: 5.558 mW; insertion 179.9 to 202.6 ps at SS (flow extraction)
power_all_gates,tile,power,,,,,,,merge and result chain gated as well on the release 1.0 tree settings; sign-off power check alone: 5.404 mW; insertion 191.9 to 212.2 ps at SS (flow extraction)
tile_signoff_7,tile,signoff,31.2,0,7.6,,0,5312,SIGNOFF PASS (recorded) on tile_final_7; 53.56% utilization; IR 0.28%; 4.756 mW; mutants 30/30 and 18/20; 41 min on 8 threads
top_final_6,top,final,,,,0,0,830,the top flow of release 1.0 built on tile_final_7; top registers -1.7 ps (SS) and -7.9 ps (FF) from the tiles' flops after 3 delay buffers
top_signoff_6,top,signoff,190.2,0,6.1,0,0,830,"SIGNOFF PASS (recorded) on top_final_6; IR 1.40%; 80.1 mW; mutants 26/30 and 16/20 (started before wrap_tail was added, so 102 survived); 61 min on 8 threads"
own_checks_11,both,project checks,,,,,,,pin-match vt-mix clock-report flat-timing scan-sim xcheck worst-paths scan-en-rule lockstep lockstep-fault power-record on tile_signoff_7 and top_signoff_6: all pass; models within 3.9 ps of flat timing
ci_trial_11,both,ci,,,,,,,.ci/run on a clean clone of a981957 with an empty HOME: make test passed in 10 min 38 s (sharing the machine with top_signoff_6)
ci_release_11,both,ci,,,,,,,.ci/run on a clean clone of d187548 with an empty HOME: exit 0 in 10 min 25 s (sharing the machine with the release run)
make_signoff_release_11,both,signoff,190.2,0,6.1,0,0,,make signoff RELEASE=1 THREADS=14 in a clean clone of d187548: SIGNOFF PASS at both levels with the release bars and recorded figures matched; every project check passes; exit 0; 74 min 2 s
handoff_release_11,both,hand-off,,,,,,,"make handoff THREADS=14 after the release run: every view built; LEF, pin match, LEF pins against release 1.0, Liberty and 12 SDC checks pass; exit 0; 2 min 46 s"
tile_final_8,tile,final,32.0,0,7.7,,0,5320,release 1.2 layout: 36 spare groups added after the tree; hold padding may use HB1xp67 to HB4xp67; 53.31% utilization; insertion 161.4 to 185.1 ps at SS (flow extraction); tree as tile_final_7
tile_spares_gp,tile,final,32.0,0,7.7,,0,5315,spare groups added after global placement instead: the tree builder built another tree (89 cells against 77) and the flops read 165.3 to 190.5 ps at SS (flow extraction) and 163.7 to 191.1 ps on the sign-off extraction; dropped
tile_skew63,tile,final,32.0,0,7.7,,0,5315,tile_spares_gp with -max_skew 63 as the tree builder's note proposed: the same tree; dropped
top_final_7,top,final,,,,0,0,867,the top flow on tile_final_8 with 15 spare groups after global placement; top registers +0.7 ps (SS) and -2.1 ps (FF) from the tiles' flops after 3 delay buffers
tile_signoff_8,tile,signoff,43.9,0,7.6,,0,5288,SIGNOFF PASS (recorded) on tile_final_8; 53.31% utilization; IR 0.30%; 4.613 mW; mutants 30/30 and 18/20; 60 min on 6 threads beside other runs
eco_trial_1,tile,eco,32.0,0,7.7,,0,5320,make eco-trial on tile_final_8: u_config/events[3] and its NOR2 AO32 and two inverters rebuilt from spare_g03; 31 pins joined 31 left 12 nets touched; no router violation; 35 s
eco_signoff_1,tile,signoff,43.9,0,7.6,,0,5288,whole sign-off run of eco_trial_1 with the frozen check: 28 passed; record failed for want of a row (first run of the configuration)
eco_signoff_2,tile,signoff,43.9,0,7.6,,0,5288,the same with --record: SIGNOFF PASS; frozen: 0 added 0 removed 0 resized 2 moved (name swap) 24 nets rerouted; base layers unchanged; spare flop 169.5 ps from the tile pin at SS
top_signoff_7,top,signoff,169.6,0,8.3,0,0,867,SIGNOFF PASS (recorded) on top_final_7; IR 1.47%; 77.9 mW; mutants 26/30 and 17/20 with wrap_tail; 112 min on 8 threads beside other runs
own_checks_12,both,project checks,,,,,,,pin-match vt-mix clock-report flat-timing scan-sim xcheck worst-paths scan-en-rule lockstep lockstep-fault power-record on tile_signoff_8 and top_signoff_7: all pass; models within 3.8 ps of flat timing; 591 spare flops outside the chains
make_signoff_release_12,both,signoff,169.6,0,8.3,0,0,,make signoff RELEASE=1 THREADS=14 in a clean clone of cf94a97: SIGNOFF PASS at both levels with the release bars and recorded figures matched; every project check passes; exit 0; 122 min 52 s beside CI and make handoff
handoff_release_12,both,hand-off,,,,,,,"make handoff THREADS=4 in the same clone: every view built; LEF, pin match, LEF pins against release 1.0, Liberty, spare lists and 12 SDC checks pass; exit 0; 10 min 51 s"
ci_release_12,both,ci,,,,,,,.ci/run on a clean clone of cf94a97 with an empty HOME: exit 0 in 18 min 24 s (sharing the machine with the release run)
tile_eco_1,tile,eco,,,,0,0,5288,drop flag patch on tile_final_8 (release 1.2): router clean; sign-off electrical failed on 4 pins (slew 0.396 ns at SS on spare_g07_ao21/A1 from a distant INVx1)
tile_eco_2,tile,eco,,,,0,0,5288,insert_result taken from the output muxes' INVx3; electrical failed on 1 pin (slew 0.328 ns on spare_g06_ao32/A1 from cand_valid[2])
tile_eco_3,tile,eco,43.7,0,6.7,0,0,5288,buffer of spare_g11 on cand_valid[2]; frozen equiv electrical slack clocks pass; hold 6.7 ps at FF in shift between the two new flops
tile_eco_4,tile,eco,43.7,0,7.6,0,0,5288,buffer of spare_g07 in the scan shift between the new flops; 14 spare cells used; 54 pins joined and 40 left; release 1.3's tile
tile_eco_signoff_1,tile,signoff,43.7,0,7.6,0,0,5288,SIGNOFF PASS (recorded) iso_tile-eco on tile_eco_4 with the patched copy; frozen 2 added 2 removed (renames) 0 moved 118 nets rerouted; 4.619 mW; mutants 100% and 90%; faults 6 of 6; 8 threads
top_eco_signoff_0,top,signoff,,,,,,,iso_top-eco stopped at frozen: frozen.start is the final layout itself (the top's DEF is release 1.2's byte for byte); run stopped by hand
top_eco_signoff_1,top,signoff,169.6,0,8.3,0,0,867,SIGNOFF PASS (recorded) iso_top-eco with frozen from release 1.2's netlist; 78.03 mW; mutants 26/30 and 17/20 within the twelve runs; faults 6 of 6; 14 threads
own_checks_13,both,project checks,,,,,,,make checks-eco on tile_eco_signoff_1 and top_eco_signoff_1: all pass after the deferred RTL list fix (xcheck and scan-en-rule first read /rtl); new flops 165.3 to 166.3 ps SS; models within 3.8 ps; chain 4 of the block 13529 flops
make_signoff_release_13_try1,both,fingerprint,,,,,,,first release start on an earlier state of this change that did not land: release 1.2 top failed its fingerprint (47106 components against 45279) because the top was built before the tile views
make_signoff_release_13_try2,both,views,,,,,,,second release start on an earlier state of this change that did not land: fingerprint passed; the ECO'd tile's views stopped without the patched copy's design file
ci_release_13,both,ci,,,,,,,.ci/run on a clean clone of e6e1f4f with an empty HOME: exit 0 in 9 min 47 s beside the release run
handoff_release_13,both,hand-off,,,,,,,make handoff THREADS=4 in the release clone of e6e1f4f: every view built; fingerprint; mask changes; LEF; pin match; LEF pins against release 1.0; Liberty; spare lists and 12 SDC checks pass; exit 0; 5 min 50 s
make_signoff_release_13,both,signoff,169.6,0,8.3,0,0,,make signoff RELEASE=1 THREADS=14 in a clean clone of e6e1f4f on a newly installed machine: fingerprint of release 1.2 passes; SIGNOFF PASS iso_tile-eco and iso_top-eco with the release bars and record 18 of 18; every project check passes; exit 0; 67 min 2 s beside CI and make handoff
tile_final_9,tile,final,41.7,0,7.1,,0,5316,release 1.4 layout from the sources with release 1.2's flow and settings on 8 threads: 115 clock inverters (77 before); insertion 167.6 to 190.7 ps at SS (flow extraction); 53.60% utilization; no router violation
top_final_8,top,final,,,,5,0,860,release 1.4 top flow on tile_final_9 and its views: no router violation; the pin placer moved 165 of the 215 ports besides clk from their release 1.0 places (LEF PINS FAIL at make handoff); dropped
tile_signoff_9,tile,signoff,45.2,0,6.7,,0,5316,SIGNOFF PASS (recorded) on tile_final_9; 53.60% utilization; IR 0.26%; 4.786 mW; mutants 30/30 and 18/20; coverage 100% and 99.2%; 12 threads
top_signoff_8,top,signoff,179.5,0,7.5,5,0,860,on top_final_8: SIGNOFF FAIL on levels alone (started while the tile's run was at its power check; power 3.99 mW without the tiles); --only levels then PASS; --only power 80.56 mW; IR 1.31%; layout dropped for its pins
ci_release14_pre,both,ci,,,,,,,.ci/run on a clean clone of ab83391 with an empty HOME: exit 0 in 12 min 32 s beside the top's sign-off run
top_final_9,top,final,,,,,0,860,top_final_8 with every signal port placed from release 1.0's pin table (flow/iso_top/pins.tcl): LEF pins as release 1.0; no router violation; top registers 4.8 ps before the block's mean at SS
top_signoff_9,top,signoff,195.3,0,9.4,,0,860,SIGNOFF PASS (recorded) on top_final_9 after tile_signoff_9; IR 1.44%; 80.68 mW; coverage 99.6% and 98.8%; mutants 26/30 and 17/20; 14 threads
own_checks_14,both,project checks,,,,,,,make checks on tile_signoff_9 and top_signoff_9: all pass in 5 min 22 s; tile pin to flop 165.6 to 189.1 ps; models within 3.3 ps of flat timing; block chains 13496 to 13513; lockstep against release 1.3 0 differences; repairs-before sees both cases fail on release 1.3
handoff_14_pre,both,hand-off,,,,,,,make handoff THREADS=4 on tile_final_9 and top_final_9: every view built and checked; LEF pins of both levels as release 1.0; spares 1.04% tile and 2.82% top; 3 min 55 s
ci_release_14,both,ci,,,,,,,.ci/run on a clean clone of d7ac80b with an empty HOME: exit 0 in 11 min 40 s beside the release run
handoff_release_14,both,hand-off,,,,,,,make handoff THREADS=4 in the release clone of d7ac80b: every view built; LEF; pin match; LEF pins of both levels as release 1.0; Liberty; spare lists and 12 SDC checks pass; exit 0; 4 min 29 s
make_signoff_release_14,both,signoff,195.3,0,9.4,,0,,make signoff RELEASE=1 THREADS=12 in a clean clone of d7ac80b: SIGNOFF PASS iso_tile and iso_top with the release bars and record 18 of 18 (lock N/A outside the lock's folder); every project check passes; layouts equal tile_final_9 and top_final_9; exit 0; 70 min 15 s beside CI and make handoff
