include = "signoff/iso_tile.limits.toml"
design = "designs/iso_tile.json"
name = "iso_tile-eco_trial"

[vars]
release = "build/flow_tile/results/asap7/iso_tile/base"
eco = "build/flow_tile/results/asap7/iso_tile/eco_trial"

[files]
synth = "build/synth/iso_tile/iso_tile.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# A metal-only change of the release: every cell, fill included, stays
# where it was, and the wiring may change from the cells' pins up to M5,
# the tile's top layer. M1 cannot be listed, because every pin that the
# patch joins gets a new VIA12, whose landing the check counts as an M1
# change.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "spare cells are rewired by a patch on the released routed tile"

[[mode]]
name = "func"
sdc = ["constraints/iso_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/iso_tile.sdc"]
vars = { SDC_MODE = "shift" }

# Tile budgets: half the period on each side of a hop, and an input minimum
# 30 ps before the edge so that every hop input carries hold padding.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.030, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.030, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_up_in*", "scan_dn_in*", "scan_up_out*", "scan_dn_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
