include = "signoff/mmu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/mmu.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets at the port, each into a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "in shift the scan multiplexer of each first synchronizer stage selects the chain, so the resets reach no flop"
