include = "signoff/iso_tile.limits.toml"
design = "designs/iso_tile.json"

[files]
synth = "build/synth/iso_tile/iso_tile.v"
def = "build/flow_tile/results/asap7/iso_tile/base/6_final.def"
gds = "build/flow_tile/results/asap7/iso_tile/base/6_final.gds"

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
