kind = "block"
kit = "asap7"
cells = 24000                        # top cells alone, tiles excluded

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]      # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]              # upstream receivers adjoin the south edge
output_ns = [0.0, 0.550]             # the global sorter sits across the die
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2.0                    # top share of the 3% budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_event_interval_cycles"   # cycles per event, sustained workload
max = 150

[[goal]]
figure = "bench_latency_cycles"          # last input word to first output word
max = 160

[[goal]]
figure = "bench_latency_spread_cycles"   # the same latency for every event
max = 0

[[goal]]
figure = "die_area_um2"                  # 210.816 x 882.90 um, sixteen 54% tiles at a 54.00 um pitch
max = 186129.5
