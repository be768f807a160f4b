# dts_slice revision B sign-off configuration

include = "signoff/dts_slice.limits.toml"
design = "designs/dts_slice_rev_b.json"

# The ECO changes logic, so equiv compares the routed database with the
# revision B netlist, synthesized from the patched sources
[files]
synth = "build/flow/dts_slice/results/asap7/dts_slice/rev_b/1_2_yosys.v"
odb = "build/flow/dts_slice/results/asap7/dts_slice/rev_b/6_final.odb"
gds = "build/flow/dts_slice/results/asap7/dts_slice/rev_b/6_final.gds"

# Revision A's layout of record, which the ECO edits
[frozen]
start = "build/flow/dts_slice/results/asap7/dts_slice/eco/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
  # New flops of lost_count, queue_evict and engine_evict, on existing clock leaves
  "u_bank_arb.lost_count[0]$_SDFF_PN0_",
  "u_bank_arb.lost_count[1]$_SDFF_PN0_",
  "u_bank_arb.lost_count[2]$_SDFF_PN0_",
  "u_drain.engine_evict$_DFFE_PP_",
  "u_drain.queue_evict[0]$_DFFE_PP_",
  "u_drain.queue_evict[1]$_DFFE_PP_",
  "u_drain.queue_evict[2]$_DFFE_PP_",
  "u_drain.queue_evict[3]$_DFFE_PP_",
  # Cells that legalization moved to make room for the patch
  "_08231_",
  "_08437_",
  "place4442",
  "u_drain._3348_",
  # Old arbiter logic left without loads once the outputs were driven anew
  "u_bank_arb._035_",
  "u_bank_arb._036_",
  "u_bank_arb._037_",
  "u_bank_arb._038_",
  "u_bank_arb._039_",
  "u_bank_arb._040_",
  "u_bank_arb._041_",
  "u_bank_arb._042_",
  "u_bank_arb._043_",
  "u_bank_arb._044_",
  "u_bank_arb._045_",
  "u_bank_arb._046_",
  "u_bank_arb._052_",
  "u_bank_arb._053_",
  "u_bank_arb._054_",
  "u_bank_arb._055_",
  "u_bank_arb._057_",
  "u_bank_arb._058_",
  "u_bank_arb._059_",
  "u_bank_arb._060_",
  "u_bank_arb._061_",
  "u_bank_arb._062_",
  "u_bank_arb._063_",
  "u_bank_arb._064_",
  "u_bank_arb._065_",
  "u_bank_arb._066_",
  "u_bank_arb._067_",
  "u_bank_arb._068_",
  "u_bank_arb._069_",
  "u_bank_arb._070_",
  "u_bank_arb._071_",
  "u_bank_arb._072_",
  "u_bank_arb._073_",
  "u_bank_arb._074_",
  "u_bank_arb._075_",
  "u_bank_arb._076_",
  "u_bank_arb._077_",
  "u_bank_arb._078_",
  "u_bank_arb._079_",
  "u_bank_arb._080_",
  "u_bank_arb._083_",
  "u_bank_arb._084_",
  "u_bank_arb._085_",
  "u_bank_arb.hold11107",
  "u_bank_arb.place4760"
]
reason = "the late change adds the flops of lost_count, queue_evict and engine_evict on existing clock leaves, legalization moves the listed cells to make room for the patch, and the old arbiter logic behind hold, read_grant and the bank pins is removed once revision B's logic drives them"

# Cells added plus cells moved
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 300

# Port budgets, as derived in constraints/dts_slice.func.sdc

# Clock
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Lane buses and their credits
[[timing.port]]
name = "lb_*"
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4 write master
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Fence done
[[timing.port]]
name = "fd_*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fl_done*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Reset from a top flop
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
sdc = ["constraints/dts_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dts_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The bench runs the whole design with this slice where it stands, so it also
# needs the scoreboard's descriptor macro model
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan flops, their chains and the clock-gate test enables are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps flops for SDFH twins, stitches the chains and moves the clock-gate SE pins from a tie cell to scan_en; the ECO adds its new flops as SDFH and joins them to those chains"

# Fixed burst fields
[[allow]]
what = "constant_output"
names = ["m_axi_awlen*", "m_axi_awsize*", "m_axi_awburst*"]
reason = "every burst is two 32-byte INCR beats, so AWLEN is 1, AWSIZE 5 and AWBURST 1 by the interface contract"

# Line-aligned burst address
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every burst writes one whole 64-byte line, so AWADDR bits 0 to 5 are 0 by the interface contract"

# Write response
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "SLVERR and DECERR both set BRESP bit 1, and OKAY and EXOKAY are both taken as success, so bit 0 is not read"
