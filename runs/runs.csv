run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_d12,tile,synthesis,1,0,,,,4237,29122 cells at WINDOW_DEPTH 12 (31085 at 16; 33120 at 20); estimate of the synthesis tool with layout wires
synth_top,top,synthesis,,,,,,595,3708 cells with tiles as black boxes
place_178x55,tile,detailed placement,27,0,-29.6,,,4930,first floorplan 177.984 x 54.54 um (3.3 to 1); ideal clocks
place_197x49,tile,detailed placement,66,0,-29.6,,,4926,floorplan 197.424 x 49.14 um (4.0 to 1); 52.5% utilization; 32351 cells; SLVT 4.6%; ideal clocks
place_top,top,detailed placement,315,0,-0.7,,,,sixteen placed-tile abstracts; 11385 top cells before the clock tree
top_tree_placed_abstract,top,clock tree,,,,,,,tile pins at 1575 to 1590 ps (estimate): the placed tile's clk pin carries 1.17 pF
top_pitch_5130,top,global route,,,,,,,DRT-0073: west pins of 12 tiles between M4 tracks; tile pitch 51.84 um
top_repair_tile_nets,top,global route,-978,-1702,,0,,,repair put 3508 buffers on nets between tiles; those nets now left out of repair
top_route_interim,top,detailed route,252,0,9.1,0,0,,tile views from the tile's clock tree; tile pins 274 ps; M8/M9 strap spacing fixed
top_final,top,final,276,0,9.4,0,0,800,routed tile's views; tile pins 267 to 268 ps (spread 0.9); insertion 466 ps; 4927 top cells; SLVT 1.7%; GDS merged
