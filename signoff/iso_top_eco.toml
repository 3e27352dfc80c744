include = "signoff/iso_top.limits.toml"
design = "build/eco/src/design.json"
name = "iso_top-eco"

# Release 1.3: release 1.2's top layout, unchanged, around the ECO'd tile.
# Only the merged GDS is new.
[files]
synth = "build/synth/iso_top/iso_top.v"
def = "build/flow_top/results/asap7/iso_top/eco/6_final.def"
gds = "build/flow_top/results/asap7/iso_top/eco/6_final.gds"

# The command refuses a start that is the final layout itself, and the
# top's layout is release 1.2's byte for byte, so the table starts from
# release 1.2's routed netlist and holds what a netlist can show. Every
# section of the top's DEF is held to release 1.2's by make's fingerprint
# check of the ECO'd top (eco-fingerprint-top).
[frozen]
start = "build/flow_top/results/asap7/iso_top/base/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top's own layout is release 1.2's, and only the tile inside it changes"

[[goal]]
figure = "power_mw"
max = 78.7

[[mode]]
name = "func"
sdc = ["constraints/iso_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/iso_top.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "iso_tile"
lef = "build/flow_tile/views_eco/iso_tile.lef"
gds = "build/flow_tile/results/asap7/iso_tile/eco/6_final.gds"
lib = { slow = "build/flow_tile/views_eco/iso_tile_slow.lib", typical = "build/flow_tile/views_eco/iso_tile_typical.lib", fast = "build/flow_tile/views_eco/iso_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Bits 53:48 and 39:36 of a link word belong to no field of any word format
# (Tocantins-ISO interface, Object word and Packet header), so no register
# reads them.
[[allow]]
what = "unread_input"
names = ["link0_data[36]", "link0_data[37]", "link0_data[38]", "link0_data[39]",
         "link0_data[48]", "link0_data[49]", "link0_data[50]", "link0_data[51]", "link0_data[52]", "link0_data[53]",
         "link1_data[36]", "link1_data[37]", "link1_data[38]", "link1_data[39]",
         "link1_data[48]", "link1_data[49]", "link1_data[50]", "link1_data[51]", "link1_data[52]", "link1_data[53]"]
reason = "bits 53:48 and 39:36 of every link word are ignored by the interface's word formats"

# The drop flag's faults, planted in the patched copy's RTL. Each one fails
# the run that holds the drop cases.
[[fault]]
patch = "eco/faults/drop_flag_stuck_0.patch"
fails = "bench:run/test=strips,drops,drop_saturation"
needs = ["build/eco/src/tests/cases/drop_saturation.stim"]

[[fault]]
patch = "eco/faults/drop_flag_stuck_1.patch"
fails = "bench:run/test=strips,drops,drop_saturation"
needs = ["build/eco/src/tests/cases/drop_saturation.stim"]

[[fault]]
patch = "eco/faults/drop_flag_no_start_clear.patch"
fails = "bench:run/test=strips,drops,drop_saturation"
needs = ["build/eco/src/tests/cases/drop_saturation.stim"]

[[fault]]
patch = "eco/faults/drop_flag_loaded_at_start.patch"
fails = "bench:run/test=strips,drops,drop_saturation"
needs = ["build/eco/src/tests/cases/drop_saturation.stim"]

[[fault]]
patch = "eco/faults/drop_flag_empty_slots.patch"
fails = "bench:run/test=strips,drops,drop_saturation"
needs = ["build/eco/src/tests/cases/drop_saturation.stim"]

[[fault]]
patch = "eco/faults/drop_flag_event_late.patch"
fails = "bench:run/test=strips,drops,drop_saturation"
needs = ["build/eco/src/tests/cases/drop_saturation.stim"]
