# dts_scoreboard: the specification's limits for the scoreboard partition
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at 54% utilization, near 2:1 (131.704 x 66.932 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 8727.0
max = 8904.0

[[goal]]
figure = "scoreboard_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
