# osmanthus_dts revision B sign-off configuration

include = ["signoff/osmanthus_dts.limits.toml", "signoff/osmanthus_dts.bumps.toml"]
design = "designs/osmanthus_dts_rev_b.json"

# The top reads the flat layout of every partition, so its tools get three times
# the default time-outs
patience = 3

# Layout of record of the scoreboard, as in flow/layout_variants
[vars]
scoreboard = "eco"

# The top is not rebuilt for revision B. Its database is revision A's with the
# slices on revision B's abstract, and its GDS holds revision B's slice layout
# (make views-rev_b-osmanthus_dts). Its netlist is revision A's synthesis, since
# the slices are black boxes there.
[files]
synth = "build/flow/osmanthus_dts/results/asap7/osmanthus_dts/base/1_2_yosys.v"
odb = "build/flow/osmanthus_dts/results/asap7/osmanthus_dts/rev_b/6_final.odb"
gds = "build/flow/osmanthus_dts/results/asap7/osmanthus_dts/rev_b/6_final.gds"

# Revision A's top database, which revision B keeps whole
[frozen]
start = "build/flow/osmanthus_dts/results/asap7/osmanthus_dts/base/6_final.odb"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the late change is made inside the slices, so the top's cells, wires, pins, outline and clock tree stay as revision A's"

# Cells added plus cells moved
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 300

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

# Hardened partitions: revision B's slice and revision A's scoreboard. The
# slice's run is revision B's own.
[[macro]]
name = "dts_slice"
lef = "build/views/rev_b/dts_slice/dts_slice.lef"
gds = "build/views/rev_b/dts_slice/dts_slice.gds"
lib = { slow = "build/views/rev_b/dts_slice/dts_slice_slow.lib", typical = "build/views/rev_b/dts_slice/dts_slice_typical.lib", fast = "build/views/rev_b/dts_slice/dts_slice_fast.lib" }
report = "build/signoff/dts_slice_rev_b/report.json"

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
