include = "signoff/iso_tile.limits.toml"
design = "build/eco/src/designs/iso_tile.json"
name = "iso_tile-eco"

# Release 1.3: the drop flag, built from spare cells on release 1.2's routed
# tile. The equivalence check compares the layout with the patched RTL's
# synthesis, and the design, bench, RTL and mutant checks read the patched
# copy of the sources.
[files]
synth = "build/eco/synth/iso_tile/iso_tile.v"
def = "build/flow_tile/results/asap7/iso_tile/eco/6_final.def"
gds = "build/flow_tile/results/asap7/iso_tile/eco/6_final.gds"

# Every cell, fill included, stays where release 1.2 placed it, and wiring
# may change from the cells' pins up to M5, the tile's top layer. M1 cannot
# be listed, because every pin that the patch joins or leaves gains or loses
# a via landing on M1. The two spare flops take the RTL's register names.
[frozen]
start = "build/flow_tile/results/asap7/iso_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the drop flag is wired from spare cells by a patch on release 1.2's routed tile"

# Release 1.2's power on the unchanged workload stimulus, plus 1%.
[[goal]]
figure = "power_mw"
max = 4.66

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
