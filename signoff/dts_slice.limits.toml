# dts_slice: the specification's limits for the staging slice partition
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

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

# Outline at 52% utilization, a tall rectangle near 1:2.5 (84.941 x 209.113 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 17585.0
max = 17940.0

[[goal]]
figure = "slice_aspect"
value = "die_height_um / die_width_um"
min = 2.4
max = 2.6
