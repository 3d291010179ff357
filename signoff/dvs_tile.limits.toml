# Petrolia-DVS tile, limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Tile outline, fixed at RTL freeze: 107.082 x 72.090 um die
[[goal]]
figure = "die_area_um2"
min = 7719.0
max = 7720.0
