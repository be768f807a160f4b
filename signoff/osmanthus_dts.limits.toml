# osmanthus_dts: the specification's limits for the top level
kind = "block"
kit = "asap7"
# Planned size of the top's own logic, corrected after trial synthesis
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Core clock 1.125 GHz, APB clock 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Decoder lanes and their credit returns
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4 write masters
[[timing.port]]
name = "m*_axi_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Translation refill port
[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Completion records
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate: three beats per cycle with spread addresses
[[goal]]
figure = "bench_beats_per_kcycle"
min = 3000

# Outline of 1.6:1 around the partitions at their utilizations, with 12 um channels
# (480.384 x 300.240 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 144300.0

[[goal]]
figure = "top_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
