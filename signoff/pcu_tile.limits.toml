# Flensburg-PCU lane tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                      # twice the 28,000-cell estimate

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 2% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze: 78.84 x 78.84 um, from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6216
