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
