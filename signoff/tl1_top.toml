include = "signoff/tl1_top.limits.toml"
design = "designs/tl1_top.json"
related_clocks = [["clk", "ctrl_clk"]]
patience = 3

[files]
synth = "build/tl1_top/synth.v"
def = "build/tl1_top/final.def"
gds = "build/tl1_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "tl1_bank_group"
lef = "build/tl1_bank_group/views/tl1_bank_group.lef"
gds = "build/tl1_bank_group/final.gds"
lib = { slow = "build/tl1_bank_group/views/tl1_bank_group_slow.lib", typical = "build/tl1_bank_group/views/tl1_bank_group_typical.lib", fast = "build/tl1_bank_group/views/tl1_bank_group_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each synchronized on its own clock for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift, and the synchronizers are not on a chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
