include = "signoff/iso_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/iso_top/iso_top.v"
def = "build/flow_top/results/asap7/iso_top/base/6_final.def"
gds = "build/flow_top/results/asap7/iso_top/base/6_final.gds"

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
lef = "build/flow_tile/results/asap7/iso_tile/base/iso_tile.lef"
gds = "build/flow_tile/results/asap7/iso_tile/base/6_final.gds"
lib = { slow = "build/flow_tile/results/asap7/iso_tile/base/iso_tile_slow.lib", typical = "build/flow_tile/results/asap7/iso_tile/base/iso_tile_typical.lib", fast = "build/flow_tile/results/asap7/iso_tile/base/iso_tile_fast.lib" }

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

# The design's bench list holds the twelve locked cases, the most that it
# may hold, so the case that catches a stuck stream valid in the window
# chain runs as a second bench (runs/mutants.rst, Release 1.1).
[[extra_bench]]
top = "iso_tb"
files = ["tb/iso_tb.sv"]
plusargs = ["+test=wrap_tail"]
timescale = "1ns/1ps"
