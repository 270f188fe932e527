include = "signoff/mmu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/mmu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
