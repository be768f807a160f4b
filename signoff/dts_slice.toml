# dts_slice sign-off configuration

include = "signoff/dts_slice.limits.toml"
design = "designs/dts_slice.json"

# Layout to judge: the layout of record is the ECO round (variant eco), which
# adds two hold buffers on a scan hop; -D variant=base judges the routed
# database before it
[vars]
variant = "eco"

# An ECO round changes no logic, so its netlist stays the synthesized one of base
[files]
synth = "build/flow/dts_slice/results/asap7/dts_slice/base/1_2_yosys.v"
odb = "build/flow/dts_slice/results/asap7/dts_slice/$variant/6_final.odb"
gds = "build/flow/dts_slice/results/asap7/dts_slice/$variant/6_final.gds"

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
reason = "the scan step swaps flops for SDFH twins, stitches the chains and moves the clock-gate SE pins from a tie cell to scan_en"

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
