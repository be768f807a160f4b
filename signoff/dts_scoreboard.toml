# dts_scoreboard sign-off configuration

include = "signoff/dts_scoreboard.limits.toml"
design = "designs/dts_scoreboard.json"

# Layout to judge: the layout of record is the ECO round eco-10 (variant eco);
# -D variant=base judges the routed database before it
[vars]
variant = "eco"

# An ECO round changes no logic, so its netlist stays the synthesized one of base
[files]
synth = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/base/1_2_yosys.v"
odb = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/$variant/6_final.odb"
gds = "build/flow/dts_scoreboard/results/asap7/dts_scoreboard/$variant/6_final.gds"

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

# Sequence bits above the entry index
[[allow]]
what = "unread_input"
names = [
  "fd_seq[7]", "fd_seq[8]", "fd_seq[9]", "fd_seq[10]", "fd_seq[11]", "fd_seq[12]",
  "fd_seq[13]", "fd_seq[14]", "fd_seq[15]", "fd_seq[23]", "fd_seq[24]",
  "fd_seq[25]", "fd_seq[26]", "fd_seq[27]", "fd_seq[28]", "fd_seq[29]",
  "fd_seq[30]", "fd_seq[31]", "fd_seq[39]", "fd_seq[40]", "fd_seq[41]",
  "fd_seq[42]", "fd_seq[43]", "fd_seq[44]", "fd_seq[45]", "fd_seq[46]",
  "fd_seq[47]", "fd_seq[55]", "fd_seq[56]", "fd_seq[57]", "fd_seq[58]",
  "fd_seq[59]", "fd_seq[60]", "fd_seq[61]", "fd_seq[62]", "fd_seq[63]",
  "st_seq[7]", "st_seq[8]", "st_seq[9]", "st_seq[10]", "st_seq[11]", "st_seq[12]",
  "st_seq[13]", "st_seq[14]", "st_seq[15]", "st_seq[23]", "st_seq[24]",
  "st_seq[25]", "st_seq[26]", "st_seq[27]", "st_seq[28]", "st_seq[29]",
  "st_seq[30]", "st_seq[31]", "st_seq[39]", "st_seq[40]", "st_seq[41]",
  "st_seq[42]", "st_seq[43]", "st_seq[44]", "st_seq[45]", "st_seq[46]",
  "st_seq[47]", "st_seq[55]", "st_seq[56]", "st_seq[57]", "st_seq[58]",
  "st_seq[59]", "st_seq[60]", "st_seq[61]", "st_seq[62]", "st_seq[63]"
]
reason = "entries are indexed by the low 7 bits of a sequence number (SB_DEPTH 128), so bits 7 to 15 of the fence-done and status sequence numbers are not read"

# Reserved record bits
[[allow]]
what = "constant_output"
names = [
  "cpl_record[27]", "cpl_record[28]", "cpl_record[29]", "cpl_record[30]",
  "cpl_record[31]", "cpl_record[49]", "cpl_record[50]", "cpl_record[51]",
  "cpl_record[52]", "cpl_record[53]", "cpl_record[54]", "cpl_record[55]",
  "cpl_record[56]", "cpl_record[57]", "cpl_record[58]", "cpl_record[59]",
  "cpl_record[60]", "cpl_record[61]", "cpl_record[62]", "cpl_record[63]",
  "cpl_record[91]", "cpl_record[92]", "cpl_record[93]", "cpl_record[94]",
  "cpl_record[95]", "cpl_record[113]", "cpl_record[114]", "cpl_record[115]",
  "cpl_record[116]", "cpl_record[117]", "cpl_record[118]", "cpl_record[119]",
  "cpl_record[120]", "cpl_record[121]", "cpl_record[122]", "cpl_record[123]",
  "cpl_record[124]", "cpl_record[125]", "cpl_record[126]", "cpl_record[127]",
  "cpl_record[155]", "cpl_record[156]", "cpl_record[157]", "cpl_record[158]",
  "cpl_record[159]", "cpl_record[177]", "cpl_record[178]", "cpl_record[179]",
  "cpl_record[180]", "cpl_record[181]", "cpl_record[182]", "cpl_record[183]",
  "cpl_record[184]", "cpl_record[185]", "cpl_record[186]", "cpl_record[187]",
  "cpl_record[188]", "cpl_record[189]", "cpl_record[190]", "cpl_record[191]",
  "cpl_record[219]", "cpl_record[220]", "cpl_record[221]", "cpl_record[222]",
  "cpl_record[223]", "cpl_record[241]", "cpl_record[242]", "cpl_record[243]",
  "cpl_record[244]", "cpl_record[245]", "cpl_record[246]", "cpl_record[247]",
  "cpl_record[248]", "cpl_record[249]", "cpl_record[250]", "cpl_record[251]",
  "cpl_record[252]", "cpl_record[253]", "cpl_record[254]", "cpl_record[255]"
]
reason = "bits 27 to 31 and 49 to 63 of each completion record are reserved and tied to 0 by the record format"
