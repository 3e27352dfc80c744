kind = "block"
kit = "asap7"
cells = 52000                        # ceiling for a window depth of 12 to 20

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

[limits]
ir_drop_pct = 1.0                    # tile share of the 3% budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"                  # 203.04 x 50.76 um, the outline for 54% utilization
max = 10306.4
