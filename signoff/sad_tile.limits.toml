# SAD tile partition, from the Mitosis-HDR specification
kind = "block"
kit = "asap7"
cells = 34000                   # twice the tile as synthesized at ten horizontal offsets (16,716 cells)

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0               # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 3:2 at 56% of the synthesized cell area
[[goal]]
figure = "die_area_um2"
min = 4700
max = 4760
