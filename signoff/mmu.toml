include = "signoff/mmu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# The build folder is the Makefile's BUILD, passed by make signoff.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/mmu.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# Feed points at the assumed core bumps, written by scripts/power_sources
# from the final DEF, which make signoff checks against them.
[power]
sources.VDD = [
  ["M9", 25.08, 26.08],
  ["M9", 76.28, 26.08],
  ["M9", 127.48, 26.08],
  ["M9", 178.68, 26.08],
  ["M9", 223.48, 26.08],
  ["M9", 25.08, 76.08],
  ["M9", 76.28, 76.08],
  ["M9", 127.48, 76.08],
  ["M9", 178.68, 76.08],
  ["M9", 223.48, 76.08],
  ["M9", 25.08, 126.08],
  ["M9", 76.28, 126.08],
  ["M9", 127.48, 126.08],
  ["M9", 178.68, 126.08],
  ["M9", 223.48, 126.08],
]
sources.VSS = [
  ["M9", 53.88, 51.08],
  ["M9", 98.68, 51.08],
  ["M9", 149.88, 51.08],
  ["M9", 201.08, 51.08],
  ["M9", 53.88, 101.08],
  ["M9", 98.68, 101.08],
  ["M9", 149.88, 101.08],
  ["M9", 201.08, 101.08],
  ["M9", 53.88, 151.08],
  ["M9", 98.68, 151.08],
  ["M9", 149.88, 151.08],
  ["M9", 201.08, 151.08],
]

[[mode]]
name = "func"
sdc = ["constraints/mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow; the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the axi_clk tree"

[[allow]]
what = "unread_input"
names = ["l1i_req_ea[0]", "l1i_req_ea[1]", "l1i_req_ea[2]", "l1i_req_ea[3]", "l1i_req_ea[4]", "l1i_req_ea[5]",
         "l1i_req_ea[6]", "l1i_req_ea[7]", "l1i_req_ea[8]", "l1i_req_ea[9]", "l1i_req_ea[10]", "l1i_req_ea[11]",
         "l1d_req_ea[0]", "l1d_req_ea[1]", "l1d_req_ea[2]", "l1d_req_ea[3]", "l1d_req_ea[4]", "l1d_req_ea[5]",
         "l1d_req_ea[6]", "l1d_req_ea[7]", "l1d_req_ea[8]", "l1d_req_ea[9]", "l1d_req_ea[10]", "l1d_req_ea[11]"]
reason = "the page offset of a request, which translation never reads"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte offset of a 32-bit register access; registers are addressed by word"

[[allow]]
what = "unread_input"
names = ["walk_rsp_data[120]", "walk_rsp_data[121]", "walk_rsp_data[122]", "walk_rsp_data[123]",
         "walk_rsp_data[124]", "walk_rsp_data[125]", "walk_rsp_data[126]", "walk_rsp_data[127]",
         "walk_rsp_data[248]", "walk_rsp_data[249]", "walk_rsp_data[250]", "walk_rsp_data[251]",
         "walk_rsp_data[252]", "walk_rsp_data[253]", "walk_rsp_data[254]", "walk_rsp_data[255]",
         "walk_rsp_data[376]", "walk_rsp_data[377]", "walk_rsp_data[378]", "walk_rsp_data[379]",
         "walk_rsp_data[380]", "walk_rsp_data[381]", "walk_rsp_data[382]", "walk_rsp_data[383]",
         "walk_rsp_data[504]", "walk_rsp_data[505]", "walk_rsp_data[506]", "walk_rsp_data[507]",
         "walk_rsp_data[508]", "walk_rsp_data[509]", "walk_rsp_data[510]", "walk_rsp_data[511]"]
reason = "the top byte of each 128-bit entry of a walk line, which no radix, context or hashed entry uses"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low bit of a response is always 0"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets at the port, each into a two-flop synchronizer on its own clock"
