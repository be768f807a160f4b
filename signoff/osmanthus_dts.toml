# osmanthus_dts sign-off configuration

include = ["signoff/osmanthus_dts.limits.toml", "signoff/osmanthus_dts.bumps.toml"]
design = "design.json"

# The top reads the flat layout of every partition, so its tools get three times
# the default time-outs
patience = 3

# Layouts of record of the partitions, as in flow/layout_variants, and the
# top's result folder (-D top=NAME judges another variant's layout)
[vars]
slice = "eco"
scoreboard = "eco"
top = "base"

[files]
synth = "build/flow/osmanthus_dts/results/asap7/osmanthus_dts/$top/1_2_yosys.v"
odb = "build/flow/osmanthus_dts/results/asap7/osmanthus_dts/$top/6_final.odb"
gds = "build/flow/osmanthus_dts/results/asap7/osmanthus_dts/$top/6_final.gds"

# Ports that the specification's budgets leave out

# Clocks, resets and the scan enable
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "presetn"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.089]
output_ns = [0.0, 0.089]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Functional ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/osmanthus_dts.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osmanthus_dts.shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Hardened partitions
[[macro]]
name = "dts_slice"
lef = "build/flow/dts_slice/results/asap7/dts_slice/$slice/dts_slice.lef"
gds = "build/flow/dts_slice/results/asap7/dts_slice/$slice/6_final.gds"
lib = { slow = "build/flow/dts_slice/results/asap7/dts_slice/$slice/dts_slice_slow.lib", typical = "build/flow/dts_slice/results/asap7/dts_slice/$slice/dts_slice_typical.lib", fast = "build/flow/dts_slice/results/asap7/dts_slice/$slice/dts_slice_fast.lib" }

[[macro]]
name = "dts_scoreboard"
lef = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/$scoreboard/dts_scoreboard.lef"
gds = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/$scoreboard/6_final.gds"
lib = { slow = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/$scoreboard/dts_scoreboard_slow.lib", typical = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/$scoreboard/dts_scoreboard_typical.lib", fast = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/$scoreboard/dts_scoreboard_fast.lib" }

# Scan flops, their chains and the clock-gate test enables are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps flops for SDFH twins, stitches the top's chains 20 to 24 and moves the clock-gate SE pins from a tie cell to scan_en"

# APB ready
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the bridge answers every access in its access phase, so PREADY is always high and each access takes two pclk cycles"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and reaches only a dts_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack", "u_apb_bridge.core_side_ready", "u_apb_bridge.u_apb_reset_sync.rst_n", "u_apb_bridge.u_core_ready_sync.q"]
reason = "the four-phase handshake, the synchronized APB reset and each side's ready level cross through dts_sync pairs"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.staging", "u_apb_bridge.held_*"]
reason = "the staging registers and the held command (held_entry, held_flush) hold still from the request's rise to the acknowledge's fall, and the core samples them only behind the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the resets are held inactive by the tester and the reset synchronizers are outside the chains"
