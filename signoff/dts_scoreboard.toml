# dts_scoreboard sign-off configuration

include = "signoff/dts_scoreboard.limits.toml"
design = "designs/dts_scoreboard.json"

[files]
synth = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/base/1_2_yosys.v"
odb = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/base/6_final.odb"
gds = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/base/6_final.gds"

# Port budgets, as derived in constraints/dts_scoreboard.func.sdc

# Clock
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Completion records
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Lane front-end ports
[[timing.port]]
name = "rg_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "retire_seq*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Fence done from the slices
[[timing.port]]
name = "fd_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Descriptor writes and reset
[[timing.port]]
name = "dw_*"
modes = ["func"]
input_ns = [0.0, 0.265]
output_ns = [0.0, 0.265]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.265]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dts_scoreboard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dts_scoreboard.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The bench runs the whole design with the scoreboard where it stands, so it
# also needs the slices' regfile model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan flops, their chains and the clock-gate test enables are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps flops for SDFH twins, stitches the chains and moves the clock-gate SE pins from a tie cell to scan_en"
