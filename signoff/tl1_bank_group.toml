include = "signoff/tl1_bank_group.limits.toml"
design = "designs/tl1_bank_group.json"

[files]
synth = "build/tl1_bank_group/synth.v"
def = "build/tl1_bank_group/final.def"
gds = "build/tl1_bank_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank_group.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = "build/sram_libs/fakeram_256x128.lib"

# the tag SRAM is not in the partition, but the bench that tests the
# partition in place simulates the whole top
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# boundary budgets of the partition, derived in the plan's Budgets section
[[timing.port]]
name = ["rst", "mirror_wr_*", "grant_*", "fill_wr_*"]
modes = ["func"]
input_ns = [0.0, 0.667]

[[timing.port]]
name = ["lanes*"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["fill_data*"]
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["fill_valid"]
modes = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Macro power for IR: 3.0 mW for a 256x128 macro enabled in every cycle,
# times the highest enable rate of that kind in full_load (0.353, from the
# macro enable check of the project's own checks). An estimate.
[power]
macro_mw.fakeram_256x128 = 1.058
